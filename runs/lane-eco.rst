Lane, ECO round and sign-off
============================

After the SRAM clock pins were moved to ungated leaves (commit 15efc22), the
whole lane run failed only on clock slew, apart from pending rows::

   fail slew/func/TT: 89.091 ps (at most 60), u_fetcher0/read_blank$_DFF_P_/CLK;
   6 of 4169 pins over

The leaf buffer ``clkbuf_leaf_45_core_clk_regs`` (BUFx8) drove eight flops and
the clock pins of ``u_node0`` and ``u_list0``, which lie up to 70 um away at
the west column's pin edge. The SRAM clock pins had been connected to the
nearest ungated leaf, and for those two SRAMs the nearest was far off.

The fix is an ECO stage on the routed database (``flow/stages/eco.tcl`` with
the lane's edit in ``flow/lane/eco.tcl``). Each SRAM clock pin gets a BUFx8
2 um from the macro edge, driven from the net ahead of its leaf, so that it
keeps about the leaf's arrival. Fillers are taken out first, every other cell
is locked through legalization, and the changed nets lose their wires before
the incremental global route and the detailed route. Two trials failed
before the stage ran. Legalization failed while the fillers were locked with
the rest, and destroying the wire of a new net that had none crashed the
tool.

The round's detailed route ended with no violation. The whole run then
passed::

   SIGNOFF PASS pcl_lane: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO (15efc22)
     - after (df7e81b)
   * - worst clock slew at TT (ps)
     - 89.1
     - 23.4
   * - setup slack, all modes, SS and FF (ps)
     - +30.7
     - +27.9
   * - hold slack (ps)
     - +7.9
     - +2.7
   * - IR drop on VDD
     - 0.34%
     - 0.36%
   * - workload power at TT (mW)
     - 28.5
     - 28.6

The hold slack is small. The sign-off command's notes on closing (ASAP7, at
20,000 cells and more) say that hold inside a block read 4 to 6 ps worse in
flat timing than in the block alone, and the lane's margin may therefore not
hold in the top's flat timing.
