Top, first route
================

The top was built from the frozen RTL (a69b075) on the signed-off lane's
views, with the tree described in :doc:`top-clock-tree`. Global routing ended
without overflow, but timing was far from met::

   M2   8.49%   M3   6.35%   M4   5.31%   M5   2.04%   M6   3.17%   M7   0.00%
   worst slack max -99.22
   worst slack min 15.98

Hold repair after the tree had added 11,516 buffers (with a 20 ps margin),
against 4,362 in the lane, because the tree left 379 ps of core_clk skew and
464 ps of pclk skew.

Detailed routing was started anyway, so that every check of this first pass
could run. Its passes ended as follows:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - of which M5 eolKeepOut
   * - 0
     - 7,736
     - 2,339
   * - 1
     - 2,844
     - 2,312
   * - 2
     - 2,631
     - 2,312

The M5 end-of-line errors do not come down. They lie at the pin edge of the
lanes. Every lane pin is an M5 rectangle from 0 to 0.5 um, and the lane's
abstract blocks M5 from 0.6 um up. Each wire that ends on a pin therefore ends
0.1 um short of an obstruction. Because the first full route had not converged
after two passes (about 13 and 20 minutes each on 8 threads), this run stops
the router after its third pass (``route_end_iteration`` in the top's setup)
and leaves the errors to the sign-off run. The fix is an abstract whose M5
obstruction starts clear of the pins' end-of-line keep-out, or that shows the
lane's real M5 shapes near its pins.

Whole sign-off run
------------------

The whole ``signoff run`` of this database (commit e01c677, with
``--record``) ended in SIGNOFF FAIL. It passed the bench, coverage, mutants,
gate simulation of the final netlist, placement, macros, grid, antenna, power
and levels (which accepts the signed-off lane). Its misses:

- ``routing``: 2,312 M5 end-of-line keep-out errors at the lanes' pin edge
  (``in_key[0] and inst:u_lane0 at 6.576 214.322 um``), and the router's
  other remaining errors.

- ``slack``: setup -11.2 ps at SS, from ``match_ready`` to the output FIFO's
  clock gate enable (7 endpoints, -34.9 ps in all); hold -27.2 ps at SS and
  -12.9 ps at FF on 56 endpoints from ingress to dispatch.
- ``electrical``: slew up to 1.42 ns on 64 pins at SS, worst at the inputs of
  lane 3's clamps.
- ``drc`` and ``lvs``: 26 markers in four rules beyond a stock block's, and 8
  shorts, both at the router's remaining violations.
- ``equiv`` and ``rtl``: the stitched scan inputs of ``u_lane0`` differ from
  the synthesised netlist and the RTL (see ``signoff/pending``).
- ``clocks``: 238.6 ps of clock pin slew at TT on 15 pins, and 57.1 ps of
  port register skew at SS against 50.
- ``ir``: 25.5% on VSS at lane 3, with VDD and VDD_SW within the top's
  share.
- ``structure`` and ``crossings``: the configuration had no entries for the
  top's reserved header bits, the byte address bits, the zero bits of the
  match word and its four crossings. They were added after this run, and a run
  of those checks alone passes them.

Of the project checks on the final netlists of this run, scan shift through
all eight chains with pclk 0, -300 and +300 ps against core_clk, the reset
run, the isolation run and the MBIST run pass, and each fails on its spoiled
input.
Flat timing of the top with the four lane netlists and their parasitics
fails by -34.1 ps setup and -27.2 ps hold at SS.
