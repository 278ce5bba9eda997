Molokai-PCL integration notes
=============================

These notes are for the chip team that places the block. The block is one
hard macro (``pcl_top``) with four copies of one hardened lane inside it. The
chip carries two blocks, one per traffic direction, and each is integrated the
same way.

Views
-----

``make handoff`` collects the views below under ``build/handoff``, from the
routed databases of both levels. The README says which runs they come from
and what is signed off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - ``pcl_top.gds``, ``pcl_lane.gds``
     - layout of both levels; the top's holds the lane's layout in its four
       places
   * - ``pcl_lane.lef``
     - the lane's abstract, with the M6 bands open; the lane's own M5 metal
       on each pin is left out of the obstructions, so that a wire may end on
       the pin
   * - ``pcl_lane_SS.lib``, ``pcl_lane_TT.lib``, ``pcl_lane_FF.lib``
     - the lane's timing views, each written in its own session
   * - ``pcl_top.v``, ``pcl_lane.v``
     - final netlists
   * - ``pcl_top.spef``, ``pcl_lane.spef``
     - parasitics; the kit has one set of extraction rules, so one file serves
       every corner
   * - ``pcl_top.sdc``, ``pcl_lane.sdc``
     - constraints; the mode is chosen by the environment variable
       ``SIGNOFF_MODE`` (``func``, ``func_iso``, ``shift``, ``mbist``)
   * - ``pcl_top.upf``
     - power intent
   * - ``bumps.csv``, ``pcl_top.pins``, ``pcl_lane.pins``
     - bump map and pin order

An abstract and timing views of ``pcl_top`` itself are not written yet.

Supplies
--------

- VDD (0.7 V, always on) feeds the top and lanes 0-1.
- VDD_SW (0.7 V, switched on the board) feeds lanes 2-3.
- VSS is common.

Bumps sit on a 50 um grid over the whole block, on M9. VDD_SW bumps are only
over lanes 2-3. The block uses M1 to M7 for signals and M8-M9 for power, so
the chip may route over it only on layers above M9.

The board regulator may switch VDD_SW off when traffic stays under half rate.
Software must first take lanes 2-3 down as the interface note describes
(disable, wait for idle, isolate, reset), and bring them up in the reverse
order before VDD_SW traffic resumes.

Clocks and resets
-----------------

- ``core_clk`` 1.0 GHz and ``pclk`` 100 MHz are asynchronous, and both pins are
  on the south edge. Both run at 100 MHz in scan shift.
- ``core_rst_n`` and ``presetn`` are asynchronous inputs, each synchronised
  inside. Hold ``core_rst_n`` low for at least 16 core_clk cycles and
  ``presetn`` for at least 4 pclk cycles.

Port timing
-----------

The budgets outside the block, counted from the mean clock arrival at the
block's registers:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ports
     - outside the block
   * - ``hdr_*`` inputs, ``hdr_ready``
     - 450 ps (the flow tracker is adjacent, on the west edge)
   * - ``match_*`` outputs, ``match_ready``
     - 550 ps (the consumer is across the die, on the east edge)
   * - ``apb_*``
     - 4 ns of the 10 ns pclk period, in and out

Bring-up
--------

After ``core_rst_n`` every lane is disabled, lanes 2-3 are in reset and
isolated, and no table is loaded. Software then:

1. clears ``LANE_ISOLATE`` and ``LANE_RESET`` for lanes 2-3 once VDD_SW is
   on (lanes 0-1 are already out of reset);
2. loads the rule banks and the lane tables of all lanes, using the lane mask
   to write one table to every lane at once;
3. sets ``LANE_ENABLE``.

MBIST can be run on a disabled, idle lane and, with all lanes disabled and
idle, on the rule banks. It overwrites the tables it tests, so they must be
loaded again afterwards.

Test
----

Eight scan chains run from ``scan_in[k]`` through chain k of each lane, lane
0 first, and then the top's own chain k to ``scan_out[k]``. Hold ``test_mode`` at 1 during scan, which
opens the clamps on lanes 2-3, and power both rails. ``scan_en`` is the shift
enable and the test enable of every clock gate.
