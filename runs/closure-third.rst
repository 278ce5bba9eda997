Closing run, third attempt
==========================

The third attempt is one ``make signoff THREADS=8 RECORD=--record`` from a
clean checkout of commit d5d3728, with ``build/`` empty, started at 07:22 UTC
and ended at 12:10 UTC. Both levels give SIGNOFF PASS. Flat timing, IR of both
levels and every project check pass except the comparison of the top's views
with flat timing, which misses its 10 ps by up to 9.1 ps.
It carries the fixes for the second attempt's ECO round (run record *Closing
run, second attempt*, Cause of the ECO round): the top's lane pins are
repaired at global route with 30 ps more hold uncertainty, slew repair there
aims 30% under the limit and runs again after hold repair, the top's first
ECO round passes when only hold between 4 and 10 ps is left, and the router
retry takes the wires off the nets around the failing cell.

The lane
--------

The lane's stages are unchanged, and its figures equal those of the second
attempt. Global route read +3.6 ps of setup and +15.4 ps of hold, with 190
hold buffers, as before. Sign-off (``--record``), beside the top's build::

   SIGNOFF PASS pcl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A second run with ``--release`` (4 jobs, output in
``build/signoff/release/pcl_lane``) took 18 minutes::

   PASS  lvs          7 of 7 items passed, 84 s
   PASS  gatesim      22 of 22 items passed, 860 s
   PASS  drc          3 of 3 items passed, 870 s
   PASS  mutants      2 of 2 items passed, 1014 s
   SIGNOFF PASS pcl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The power check at SS (``signoff/power_ss/pcl_lane.toml``, ``--only power``)
gives 27.7 mW on the same databases (28.6 mW at TT).

The top
-------

The new global route stage found 162 slew misses at 30% under the limit
and added 144 buffers, then 570 hold buffers (132 in the second attempt), and
ended with no overflow::

   [INFO RSZ-0038] Inserted 144 buffers in 120 nets.
   [INFO RSZ-0032] Inserted 570 hold buffers.
   worst slack max -4.23
   worst slack min 10.79

The hold figure is read with the lane pins' extra 30 ps. Detailed route
ended with 0 violations. The first ECO round then found what is left on the
extracted view:

.. list-table::
   :header-rows: 1

   * - ECO round 1, extracted
     - second attempt (8c8501f)
     - third attempt (d5d3728)
   * - setup
     - +34.4 ps
     - +33.3 ps
   * - hold
     - +0.2 ps
     - +6.1 ps
   * - endpoints under the 10 ps hold margin
     - 91
     - 8
   * - slew misses
     - 57
     - 1
   * - cells added or resized by the round
     - 143
     - 9
   * - nets routed again
     - 284
     - 18

One slew miss was enough to start the round, which added one buffer for it
and eight hold buffers. Its router pass behaved as in the second attempt
although it had sixteen times fewer nets to mend. It rerouted the whole die,
ended its first two passes with 905 and 857 violations, and stopped in the
third::

   [ERROR DRT-1231] Pin g_result\[0\].u_result_port/u_queue1/g_row\[1\].data\[13\]$_DFF_P_/D does not have access point
   eco: g_result\[0\].u_result_port/u_queue1/g_row\[1\].data\[13\]$_DFF_P_/D has no access point, attempt 1: 142 nets within 1.5 um of g_result\[0\].u_result_port/u_queue1/g_row\[1\].data\[13\]$_DFF_P_ are routed again

The pin belongs to a flop of the result port that the round did not touch.
Whether one of the nine new cells stands next to it was not checked. The
retry's first pass ended with 6,336 violations, and the router then went back
to 857 violations by its third pass and stayed there for the 38 passes left::

   [INFO DRT-0199]   Number of violations = 857.
   [INFO DRT-0198] Complete detail routing.

854 of them are metal spacing on M1 and M2 between gated clock nets (the clock
gates' outputs and the first nets behind them, such as
``u_slot_table/g_row[12].row_clk``) and the VDD and VSS rails beside their
clock gates. These nets carry the clock tree's double-spacing rule, and the
kit's deck does not judge that rule: sign-off's DRC and routing checks pass on
this database. The ECO stage does not stop on the router's count, so the run
went on. The second round read setup +34.9 ps, hold +9.4 ps and no slew miss,
and ended the rounds::

   eco: round 2 extracted, setup 34.9 ps, hold 9.4 ps, 0 slew misses

Sign-off of the top
-------------------

Beside the project checks, in 77 minutes::

   PASS  lvs          7 of 7 items passed, 1769 s
   PASS  drc          3 of 3 items passed, 2430 s
   PASS  electrical   25 of 25 items passed, 3145 s
   PASS  slack        72 of 72 items passed, 3146 s
   PASS  ir           3 of 3 items passed, 4309 s
   PASS  routing      6 of 6 items passed, 4591 s
   SIGNOFF PASS pcl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - first attempt (ce4fd41)
     - third attempt (d5d3728)
   * - verdict
     - FAIL (slew on 25 pins)
     - PASS
   * - setup, worst over the modes at SS and FF
     - +12.1 ps
     - +34.9 ps
   * - hold, worst over the modes at SS and FF
     - +5.7 ps
     - +9.4 ps
   * - worst slew against 0.32 ns
     - 0.364 ns
     - within the limit
   * - cell area
     - 4,339.5 um2
     - 4,300.0 um2
   * - wire length
     - 284,921 um
     - 281,250 um
   * - power on the workload at TT (estimate)
     - 128.2 mW
     - 127.2 mW
   * - excepted endpoints
     - 1,386
     - 1,434

The second attempt (8c8501f) reached no sign-off of the top; its global route
read -3.6 ps and +19.6 ps against -4.2 ps and +10.8 ps here, the latter with
the lane pins' extra 30 ps.

Project checks
--------------

::

   flat_timing: PASS setup WNS 30.8 ps (func SS), hold WNS 5.4 ps (func FF), 8 sessions
   ir_total: PASS VDD 1.41% at peak (1.06% top + 0.36% lane), 1.77% at 1.25 x peak; VDD_SW 1.37% at peak (1.01% top + 0.36% lane), 1.71% at 1.25 x peak; VSS 1.40% at peak (1.07% top + 0.33% lane), 1.75% at 1.25 x peak; limit 2.4% at peak, 3.0% at 1.25 x
   scan_shift_sim: PASS top with four lanes, 8 chains, core_clk +0 and -300 and +300 ps against pclk (524 s)
   isolation_sim: PASS lanes 2-3 at X, 196 clamp outputs known, 4813 top registers and every output equal to the shadow top, two_lanes traffic checked, 627 s (640 s)
   mbist_sim: PASS lanes 0-3 and both rule banks done, none failed, 34 SRAMs, 376 s (387 s)
   clock_tree: PASS pclk skew up to 24.9 ps, core_clk skew up to 61.0 ps, 4 sessions
   top_views: FAIL table: header_inputs: the view is optimistic by 19.1 ps at SS setup
   top_views: FAIL table: match_ready: the view is optimistic by 12.5 ps at SS setup
   top_views: FAIL table: apb_inputs: the view is optimistic by 10.8 ps at SS setup

The reset, floorplan, chain, SLVT, exception and UPF checks pass as well. The
UPF check counts 196 clamps with nothing between the switched lanes' outputs
and them. The failing check compares the top's Liberty at SS and FF with flat
timing of the whole netlist, group by group. Every other group and corner is
within 4.6 ps or pessimistic. On the first attempt's databases the same views
came within 9.3 ps. Why the three SS setup input checks fall short on this
route has not been traced. The miss stands in ``signoff/pending`` as
``top_views``.

What failed or was not checked
------------------------------

- ``make signoff`` ended with an error because of ``top_views``, so the run
  is not the clean pass that closes the block, although both levels sign off.
- The ECO router's 857 remaining violations were read from its report only.
  Sign-off's DRC ran on 333 of the die's 1,665 windows, as its default draws
  them.
- Flat hold at the top is +5.4 ps against +9.4 ps at sign-off with the lane's
  views, at ``func`` FF.
- The block's power at SS (``signoff/power_ss/pcl_top.toml``, ``--only
  power``) ran after this run on its databases: 126.1 mW, against 127.2 mW at
  TT (estimates). The top's ``--release`` run followed it on the same
  databases (8 jobs, output in ``build/signoff/release/pcl_top``)::

     PASS  gatesim      22 of 22 items passed, 288 s
     PASS  mutants      2 of 2 items passed, 432 s
     PASS  lvs          7 of 7 items passed, 2337 s
     PASS  routing      6 of 6 items passed, 3607 s
     SIGNOFF PASS pcl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  ``make handoff`` was not run from the release runs, and no release note is
  written, because ``top_views`` still fails.
