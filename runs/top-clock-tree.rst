Top, clock tree
===============

The first trial of the top's clock stage, on the placed lane's timing views,
reported core_clk latencies of up to 50 ns. Those views gave the lane's clock
pin 1,155 fF, the whole lane's clock load with ideal clocks, and four of them
sat on the top's clock root. Views written from the routed lane give 11.7 fF.

With the routed lane's views, the tree still had over 500 ps of skew. The
clock path to ``u_ingress/hdr_ready_q`` showed three causes::

   2   45.52  370.34  217.07  217.07 ^ core_clk (in)
   2    8.27   37.08   80.57  297.64 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
   ...
  13   82.35   34.53   42.53 1495.69 ^ clkbuf_3_0_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
   2    1.06   42.46  313.90 1809.59 ^ clkbuf_leaf_107_core_clk_regs/Y (BUFx8_ASAP7_75t_L)

- The clock port carries the sign-off's driving cell (BUFx2), and the wire
  from the pin to the root buffer gave 370 ps of slew. Each clock port now
  drives one BUFx16f beside the pin.
- The tree builder splits the root between the clock gates and the flops
  that no gate covers, and delays the second branch with a chain of up to
  seven delay buffers to match the gated branches.
- Some leaf nets of that second branch reach across half the strip: one leaf
  at x = 183 um drives a flop at x = 8.5 um.

Trials of the tree step alone, on the same stitched database, at SS with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - tree options
     - core_clk skew (ps)
     - WNS (ps)
     - hold (ps)
     - TNS (ps)
   * - port buffers, sink clustering
     - 517
     - -264
     - -278
     - -36,579
   * - and -distance_between_buffers 80, cluster diameter 50
     - 332
     - -173
     - -116
     - -2,872
   * - and -obstruction_aware
     - 332
     - -173
     - -116
     - -2,872
   * - and -balance_levels, distance 60, diameter 40
     - 311
     - -176
     - -119
     - -1,972
   * - port buffers, no sink clustering
     - 297
     - -142
     - -88
     - -1,223

The flow now builds the top's tree with port buffers and without sink
clustering. That is still far from a usable tree. The remaining skew comes
from the balancing of gated against ungated flops and from the long leaf
nets, and needs a separate tree for the ungated flops, or balancing by hand
after the tree. The balancing after the tree, described below, does that
work.

The lanes are clocked from a small separate tree, with a root under the middle
of the lane row, a buffer under each pair and one under each lane clock pin. A
single buffered wire across the four lanes had given 756 ps to lane 3 and a
hold miss of 307 ps at its inputs.

Balancing after the tree
------------------------

A second series of trials ran the stage on the same stitched database, at SS
with placement parasitics and propagated clocks, and looked at the arrivals
at the flops rather than at ``report_clock_skew``. Because that command pairs
a flop with the clock pin of a clock gate or a lane and adds the uncertainty,
it still reads 351 ps for core_clk and 512 ps for pclk on a tree whose flops
lie within 50 ps of each other. The tree builder's options did not help:

.. list-table::
   :header-rows: 1

   * - tree step
     - core_clk flop spread (ps)
     - flops over 50 ps from the mean
     - port registers from the mean, SS / FF (ps)
     - worst clock pin slew at TT (ps)
     - hold before repair, SS (ps)
   * - as in the first route
     - 170
     - 706
     - 92 / 79
     - 456
     - -162
   * - and -balance_levels
     - 170
     - 706
     - 92 / 79
     - 456
     - -162
   * - sink clustering, 20 sinks in 30 um
     - 283
     - 1,370
     - 118 / 103
     - 755
     - -253
   * - -no_insertion_delay
     - 262
     - 1,253
     - 128 / 103
     - 463
     - -226
   * - tree as first, then balanced by script
     - 50
     - 0
     - 13 / 24
     - 54
     - -76

The script that the flow now runs after the tree does five things, each from
the propagated arrivals at SS:

- A BUFx16f every 60 um on the wire from each clock pin's buffer to the tree
  builder's root, which lay 200 um away and took over 200 ps.
- A separate branch for every sink more than 30 um from its leaf. An
  ungated sink is fed from the ungated buffer whose arrival matches its old
  leaf. A gated sink is moved only within the subtree of its clock gate.
- BUFx12 steps of about 25 ps at the input of each early branch below a clock
  root. The tree builder had matched the ungated flops to the clock gates'
  inputs, about 110 ps ahead of the gated flops.
- The same steps in front of a clock gate whose flops are early as a group,
  and in front of each leaf still early against the 80th percentile.
- Buffers on each lane branch until the lane pin's arrival plus the lane's
  internal tree (249 ps, the longest clock tree path of its SS view) meets the
  mean of the top's core_clk flops.

With its timing repair, the whole stage ended at -20.6 ps setup (-91.6 ps
before) with 9,471 hold buffers (11,516 before). Most of them are on the scan
paths, whose SI pins the flow times for hold with the enable free. Setup before
repair is worse than with the plain tree (-193 against -168 ps), because the
clock gates' enable paths now start at flops that arrive with the gated flops,
a subtree later than the gate's clock pin.

On the second route's database (stitched again on the corrected lane
abstract) the stage gives the same figures, and global routing then reads
-70.3 ps setup and +16.2 ps hold without overflow.
