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
nets, and needs a tree of our own for the ungated flops, or balancing by hand
after the tree. It is left for closure.

The lanes are clocked from a small tree of their own, a root under the middle
of the lane row, a buffer under each pair and one under each lane's clock
pin. A single buffered wire across the four lanes had given 756 ps to lane 3
and a hold miss of 307 ps at its inputs.
