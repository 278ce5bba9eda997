Lane, first route
=================

The first run of the lane past placement went through scan stitching, the
clock tree, global and detailed routing on the flow of commit 354e1a5, but
with the SRAMs of each column abutted and with repair at the slow corner
only.

Stitching put 4,169 flops on eight chains of 521 or 522. Global routing ended
without overflow. M6 carried almost nothing, which shows that the reserved
bands cost the lane no routing::

   M2     25.48%   0 / 0 / 0
   M3     33.70%   0 / 0 / 0
   M4     10.04%   0 / 0 / 0
   M5     15.34%   0 / 0 / 0
   M6      0.02%   0 / 0 / 0

Detailed routing came down to six violations by its fourth pass and kept
them through 60 more, which took half of its 40 minutes. All six are M4
spacing errors at the same place, the pin of the lowest read-data bit of an
SRAM whose neighbour in the column abuts it::

   violation type: Metal Spacing
     srcs: net:ram_rdata\[0\] inst:u_list0/u_macro
     bbox = (18.8560, 180.4800) - (18.8800, 180.5280) on Layer M4

The two SRAMs at the north edge, with no macro above them, had none. The
SRAMs now stand 0.96 um apart (20 M4 tracks), which keeps every pin on track.

The routed lane read WNS +114.3 ps and hold -1.5 ps at SS with extracted
parasitics. The hold misses were shift paths (QN to SI). Sign-off also checks
SI hold in the functional modes, because case analysis on ``scan_en`` does not
remove the hold check of a flop on SI. The hold margin went from 10 to 20 ps,
and every stage after placement now repairs at SS and FF together.

.. list-table::
   :header-rows: 1

   * - figure
     - first route (354e1a5)
     - next run (052266e)
   * - detailed route violations
     - 6 (M4 spacing at abutted SRAMs)
     - 0
   * - WNS (ps)
     - +114.3 (SS, extracted)
     - +9.2 (flow, SS and FF)
   * - hold (ps)
     - -1.5 (SS, extracted)
     - +4.2 (flow, SS and FF)

The lane's timing views written from this database give the clock pin
11.7 fF and an insertion delay of 182 to 308 ps at SS, against 1,155 fF and
no tree in the views from the placed lane. A trial top run on the placed
lane's views had given clock latencies of up to 50 ns, because that
capacitance sat on the top's clock root.
