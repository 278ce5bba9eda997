Closing run, second attempt
===========================

The second attempt started as one ``make signoff THREADS=8 RECORD=--record``
from a clean checkout of commit 8c8501f, with ``build/`` empty, at 02:52 UTC.
It carried the fixes for the misses of the first attempt (Design review,
Findings after the second top route, F10 to F13). These are the ECO's upsizing
for slew, chains that end on a reset flop, buffers moved behind the clamps of
lanes 2-3, and top views with the derates in their input checks. The signoff
target now runs the lane's sign-off beside the top's build.

The lane
--------

The lane was built from synthesis to GDS and views in 50 minutes, and its
figures equal those of the first attempt. The ECO rounds read::

   eco: round 1 extracted, setup 30.6 ps, hold 2.7 ps, 0 slew misses
   eco: round 2 extracted, setup 30.6 ps, hold 10.4 ps, 0 slew misses

Sign-off (``--record``), beside the top's build::

   SIGNOFF PASS pcl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A second run of the lane with ``--release`` (4 jobs, a separate output folder)
took 21 minutes, with gate-level simulation, DRC and mutants included::

   PASS  gatesim      22 of 22 items passed, 1069 s
   PASS  mutants      2 of 2 items passed, 1254 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pcl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are setup +27.9 ps and hold +10.4 ps over every mode at SS and
FF, 24,206 cells at synthesis, 28.6 mW at TT on the workload, and an IR drop
of 0.36% on VDD and 0.33% on VSS from the lane's M6 pins. The power check at
SS (``signoff/power_ss/pcl_lane.toml``, run from a checkout of 2c1987f on the
same databases) gives 27.7 mW.

The top
-------

Stitching gives 4,797 flops and 16 lock-up latches in 8 chains, two latches a
chain, because each chain now ends on a reset core_clk flop. The clock stage
moved 19 hold buffers from ahead of the clamps of lanes 2-3 to behind them,
and global route one more::

   isolation: 19 buffers moved from the inputs of the clamps of lanes 2 and 3 to their outputs

Global route ended with -3.6 ps of setup, +19.6 ps of hold and no overflow
(-24.1 ps and +11.3 ps in the first attempt), and detailed route with 0
violations. The first ECO round found 57 slew misses on the extracted view,
and the upsizing cleared them::

   eco: round 1 extracted, setup 34.4 ps, hold 0.2 ps, 57 slew misses
   eco: 29 drivers upsized for slew, 0 slew misses left
   eco: round 1, 45 cells resized, 284 nets to route again

The round's rerouting then stopped six minutes into its second optimization
pass, with 892 violations left to mend::

   [ERROR DRT-1231] Pin u_slot_table/g_row\[26\].info\[10\]$_DFF_P_/SI does not have access point

The pin belongs to an untouched flop. The resized cells grew in place beside
it, and the old wires of its nets blocked the access that the router
looks for. The fix (f165e0e, in the top's ECO script, so that the lane's
stages stay as they are) catches the error, takes the wires off every net of
that cell and routes again, up to four times. Without a pin name in the log
it takes the wires off every signal net and routes them again on their
global route guides.

The run then went on from a clean checkout of f165e0e in the same build
folder. Make's content hashes kept the lane and the top up to detailed
route, and the top's ECO ran again from ``13_route.odb``. The result is
therefore not the clean-checkout run that sign-off needs. The build began at
8c8501f and continued at f165e0e, which differ in the top's ECO script and in
documents only.

In the rerun the first round's router stopped again on the same pin, and the
retry took over::

   eco: u_slot_table/g_row\[26\].info\[10\]$_DFF_P_/SI has no access point, attempt 1: the nets of u_slot_table/g_row\[26\].info\[10\]$_DFF_P_ are routed again

The router then started again from its first pass, this time from 4,650
violations at 90% of that pass (1,940 at its end the first time). The session
ended twelve minutes into that pass and ended the run with it. The attempt
therefore has no result for the top past its first ECO round.

Cause of the ECO round
----------------------

The round had 91 hold endpoints under the 10 ps margin and 57 slew misses to
mend, on a database that global route had left at +19.6 ps of hold and no slew
miss. Both come from global route's estimates, read here against the round's
extraction (``u_lane1/in_key[70]``, fast corner):

.. list-table::
   :header-rows: 1

   * - item
     - global route
     - extracted
   * - launch clock at ``u_dispatch/g_lane[1].key_q[70]``
     - 355.5 ps
     - 294.2 ps
   * - capture clock at ``u_lane1/core_clk``
     - 282.0 ps
     - 248.4 ps
   * - hold slack at ``u_lane1/in_key[70]``
     - +30.1 ps
     - +0.2 ps
   * - load of ``clkbuf_1_1_0_core_clk_root``
     - 24.0 fF
     - 12.9 fF
   * - slew at ``input80/A`` (``hdr_data[12]``)
     - 245 ps
     - 438 ps
   * - slew at ``place2745/Y`` (``tbl_wdata[34]`` to the lanes)
     - 351 ps
     - 438 ps

Global route reads the top's clock nets at about twice their extracted
capacitance. Because the dispatch registers sit deeper in the tree than the
lane clock pins, their clock gains more from extraction, and the hold at the
lane inputs shrinks by about 30 ps. Of the 91 endpoints under 10 ps, 82 are
``in_key`` pins of lanes 1 and 3. The slew misses are on long port nets from
the west edge to input buffers placed 150 um away, and on the table loader's
broadcast to the lanes. ``place2745`` was over the limit even at global route,
because its repair ran before the hold buffers loaded the net.

The fix (d5d3728) repairs the lane pins at global route with 30 ps more hold
uncertainty, aims slew repair there 30% under the limit and runs it again
after hold repair, and lets the top's first ECO round pass when setup and slew
are met and hold is at least 4 ps. On this attempt's clock-stage database the
new global route stage added 570 hold buffers (132 before) and 144 slew
buffers, put a buffer at each of those header ports, and ended with no
overflow. The router retry now takes the wires off every net within 1.5 um
of the failing cell, widening by 1.5 um an attempt, and off every signal net
at the fourth.

What was not checked
--------------------

- The top's ECO, final stage, GDS and sign-off, and every project check of
  this attempt did not run to an end.
- The top's power at SS has not run.
