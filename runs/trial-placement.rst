Trial placement of both levels
==============================

The first full-size netlists of both levels (K = 5) were taken through
synthesis, the scan flop swap, floorplan, macro and pin placement, taps, power
grid, and global and detailed placement (``make lane-place top-place``, four
threads). Timing is at SS with the scan flops, clock gates, 5% OCV (10% on the
SRAMs) and the uncertainties in, with ideal clocks and wires estimated from
placement.

.. code-block:: text

   floorplan: cells 3481.0 um2, macros 5617.9 um2, core 79.488 x 220.320 um, utilization 52.0%
   report: mode func, WNS 44.9 ps, TNS 0.0 ps, hold 36.5 ps, 26200 cells
   floorplan: cells 3097.5 um2, macros 82080.5 um2, core 361.584 x 436.320 um, strip 211.7 um, utilization 54.0%
   report: mode mbist, WNS 14.2 ps, TNS 0.0 ps, hold 21.1 ps, 27976 cells

.. list-table::
   :header-rows: 1

   * - figure
     - pcl_lane
     - pcl_top
   * - core outline (um)
     - 79.5 x 220.3
     - 361.6 x 436.3
   * - utilization at the floorplan
     - 52.0%
     - 54.0% (lanes as macros)
   * - setup WNS, worst mode
     - +44.9 ps
     - +14.2 ps
   * - hold, worst mode
     - +36.5 ps
     - +21.1 ps
   * - instances after placement
     - 26,200
     - 27,976

The lane's worst path runs from the ``bist_start`` port through the MBIST
phase logic (600 ps outside, a buffer, an inverter, a fanout buffer and an
OA211). The top's south strip is 211.7 um high, set by the rule banks, and
is sparse, as the Molokai-PCL specification expects (Floorplan).

.. image:: pictures/lane_placed.png
.. image:: pictures/top_placed.png

The pictures are drawn by ``make pictures`` (scripts/dump_boxes.tcl and
scripts/layout_picture.py) from the placed databases: macros in colour,
standard cells shaded by density.

Not run: clock trees, routing, extraction, and any timing with a built
clock. The top was placed against the lane abstract written from the placed
lane, so its paths into the lanes are estimates.
