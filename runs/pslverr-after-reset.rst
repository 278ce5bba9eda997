apb_pslverr after presetn
=========================

The four-state reset simulation (``make reset-x-sim``) holds both resets
for their minimum length from a start with every flop at X, and then requires
every control output to be 0 or 1. On the top's netlist after the clock tree
(commit 15efc22) it failed on one port::

   reset_x_sim: FAIL top: apb_pslverr unknown after presetn

``pslverr_q`` in ``pcl_apb`` had no reset and was clocked through the answer
clock gate, which opens only for an answer. The port stayed X from power-up
until the first completed APB access. The APB protocol reads ``PSLVERR`` only
with ``PREADY``, and ``apb_pready`` was 0 throughout, so no testbench run saw
it. A control output must still be known after reset.

The register now clears in reset, and the clock gate also opens while the
reset is asserted, so that the clearing edge reaches it (commit a69b075, the
RTL freeze). The reset table of the Molokai-PCL interface note (Resets) says
that ``apb_pslverr`` is 0 from the third pclk cycle of ``presetn`` until the
next answer.

.. list-table::
   :header-rows: 1

   * - run
     - before (15efc22)
     - after (a69b075)
   * - bench on RTL, 15 runs
     - pass
     - pass
   * - ``reset_x_sim``, top netlist
     - FAIL, ``apb_pslverr`` unknown
     - pass at both levels (first closing attempt, ce4fd41)
