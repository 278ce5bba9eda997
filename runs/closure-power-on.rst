Closing run of the power-on fix
===============================

This is one ``make signoff THREADS=8 RECORD=--record`` of the design with
the fixes for faults P1 and P2 of the design review: the core side's 64-cycle
hold-off after its reset (7d1c0ca) and the UPF's power states (df9de22). It
was started at 10:38 UTC from a clean clone of 23a75eb with ``build/``
empty. The clone was brought forward to df9de22 before the lane's stages
ended and before any top stage had started, and to b69f6af before any
project check had run. The files that the lane's stages read are the same in
all three commits, and the top's stages started from df9de22. A later session
started the same make in that clone again on 37e4661 and on 368ea57, which
changed only the top's ECO script, so make ran the top's ECO stage and the
stages after it again (below).

The lane
--------

The lane's stages took 2 h 07 min on this machine, 63 min of it in the ECO
stage, and give the figures of release 1.0::

   eco: round 1 extracted, setup 30.6 ps, hold 2.7 ps, 0 slew misses
   eco: round 2 extracted, setup 30.6 ps, hold 10.4 ps, 0 slew misses
   SIGNOFF PASS pcl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +27.9 ps and hold +10.4 ps over every mode at SS and FF, with
180,910 um of wire, as in release 1.0. The workload's power at TT reads
28.594 mW (28.595 mW in release 1.0), because the lane's bench runs inside the
top's testbench, whose start changed. ``--record`` wrote that one figure into
runs/signoff.csv in the run's clone. The ``--release`` run (4 jobs, output in
``build/signoff/release/pcl_lane``) followed, beside the top's build::

   PASS  gatesim      22 of 22 items passed, 1977 s
   PASS  drc          3 of 3 items passed, 1998 s
   PASS  mutants      2 of 2 items passed, 2267 s
   SIGNOFF PASS pcl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant draw caught 93.3% of 30 and 80.0% of 20 in control logic (85.0%
in the recorded run), against limits of 85% and 70%. The power check at SS
(``signoff/power_ss/pcl_lane.toml``, ``--only power``) gives 27.676 mW.

The top
-------

The synthesized top has the six-bit hold-off counter (``holdoff[0]`` to
``holdoff[5]``) and 27,413 instances on VDD at the power grid stage. The
UPF check, run by hand on that stage's database, passes with both power
states::

   upf_check: PASS PD_TOP 27413 instances on VDD/VSS, PD_LANE_SW 2 instances on VDD_SW/VSS; 11 supply connections; 196 clamps (194 AND2x2_ASAP7_75t_R, 2 OR2x2_ASAP7_75t_R) on VDD, [...] power states ALL_ON all on, LANES_SW_OFF PD_LANE_SW off

Each of its nine spoiled cases fails on its own item there, the two new ones
on ``states``. The four-state reset simulation in the new power-on order
passes on the synthesized top with the routed lanes::

   reset_x_sim: PASS top, core_rst_n 16 core_clk cycles and presetn 4 pclk cycles, hdr_ready and match_valid known in 300 core_clk cycles after, apb_pready and apb_pslverr in 30 pclk cycles after

Global route added 144 slew and 514 hold buffers (570 in release 1.0) and
reads +0.15 ps of setup and +17.25 ps of hold, the latter with the lane
pins' extra 30 ps.
Detailed route ended with 0 violations at 15:09 UTC, 1 h 53 min after
global route. The ECO's first round reads::

   eco: round 1 extracted, setup 33.3 ps, hold -0.4 ps, 0 slew misses
   eco: round 1, 0 cells resized, 40 nets to route again

Its router kept the 857 violations of the clock nets' spacing rule that the
last two closing attempts also left (835 after the first optimization
pass), and then stopped at 16:27 UTC on two pins without an access point::

   [ERROR DRT-1231] Pin u_table_loader/reply_data_q\[57\]$_SDFF_PP0_/SE does not have access point
   [ERROR DRT-1231] Pin g_result\[3\].u_retire/u_verdicts0/g_row\[3\].data\[12\]$_DFF_P_/SI does not have access point
   eco: g_result\[3\].u_retire/u_verdicts0/g_row\[3\].data\[12\]$_DFF_P_/SI has no access point, attempt 1: 97 nets within 1.5 um of g_result\[3\].u_retire/u_verdicts0/g_row\[3\].data\[12\]$_DFF_P_ are routed again

The retry read only the last such pin from the log, so the nets around
``reply_data_q[57]`` were not routed again in its first attempt. The run was
stopped at the end of that session, in the retry's second pass.

Second and third start of the top's ECO
---------------------------------------

The next session found the build folder as it was left. From 37e4661 the
retry takes every pin that the log names, and the same make was started
again. make's hashes kept every stage up to ``13_route.odb`` and ran the
top's ECO stage again, beside the lane's sign-off (SIGNOFF PASS again, same
figures). The round repeated the first start line for line and stopped on the
same two pins at the start of its third pass, 78 minutes in::

   [INFO DRT-0199]   Number of violations = 835.
   [ERROR DRT-1231] Pin u_table_loader/reply_data_q\[57\]$_SDFF_PP0_/SE does not have access point
   [ERROR DRT-1231] Pin g_result\[3\].u_retire/u_verdicts0/g_row\[3\].data\[12\]$_DFF_P_/SI does not have access point
   eco: 2 pins have no access point, attempt 1: 232 nets within 1.5 um of g_result\[3\].u_retire/u_verdicts0/g_row\[3\].data\[12\]$_DFF_P_, u_table_loader/reply_data_q\[57\]$_SDFF_PP0_ are routed again

In every closing run since the second, the incremental router on the routed
top has kept the 857 spacing violations of the gated clock nets, stopped on
DRT-1231, and after the retry run its remaining passes at 857 (38 of them in
the third and fourth attempts). Each pass here took 37 minutes. The route
stage, which routes from guides, ends with 0. We stopped the run two minutes
into the retry. From 368ea57 each ECO round of the top takes the wires off
every signal net and routes the whole die again on the round's guides, and
the retry goes. The third start ran that on the same database::

   eco: every signal net is routed again on the round's guides
   [INFO DRT-0199]   Number of violations = 5285.
   [INFO DRT-0199]   Number of violations = 596.
   [INFO DRT-0199]   Number of violations = 383.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:06:14, elapsed time = 01:38:58, memory = 19676.59 (MB), peak = 22149.82 (MB)
   eco: round 2 extracted, setup 48.9 ps, hold 9.3 ps, 0 slew misses

The router ended with 0 violations in 1 h 39 min, with 282,560 um of wire
(282,569 um after the route stage), and the second round's extraction ended
the rounds. Setup reads 15.6 ps better than after the route stage, and hold
reads 9.3 ps against the 10.1 ps that repair left on the first round's
parasitics.

.. list-table::
   :header-rows: 1

   * - top ECO, round 1 router
     - incremental (first and second start)
     - whole die again (third start)
   * - violations after passes 0 to 3
     - 857, 835, stopped by DRT-1231
     - 5,285, 596, 383, 2, then 0
   * - time to the end of routing
     - not reached (78 min to the stop)
     - 1 h 39 min
   * - extracted after the round
     - not reached
     - setup +48.9 ps, hold +9.3 ps

The top's final report agrees with the second round::

   final: mode func, WNS 48.9 ps, TNS 0.0 ps, hold 9.3 ps

The views, written one corner a session, take the data inputs at their
driven slews::

   top_input_slews: 193 data inputs at SS, slews 7.1 to 123.1 ps
   top_abstract: core_clk reference register u_lane0/u_fetcher2/u_fifo/head_mask[3]$_DFFE_PP_/CLK at 508.7 to 531.5 ps, mean register arrival 520.1 ps
   top_abstract: 374 setup checks raised for the derates and the reference register by 11.8 to 81.0 ps

Sign-off of the top
-------------------

The recorded sign-off run started at 21:50 UTC, beside the project checks
and the top's ``--release`` run (6 jobs, output in
``build/signoff/release/pcl_top``), and took 2 h 20 min::

   PASS  gatesim      24 of 24 items passed, 579 s
   PASS  mutants      2 of 2 items passed, 1105 s
   PASS  lvs          7 of 7 items passed, 3659 s
   PASS  drc          3 of 3 items passed, 5106 s
   PASS  slack        72 of 72 items passed, 5482 s
   SIGNOFF PASS pcl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Gate-level simulation has 24 items, two more than in release 1.0, since
``power_on`` joins the runs simulated on the netlists. Setup is +48.9 ps and
hold +9.3 ps over every mode at SS and FF, with 4,363.5 um2 of cells (4,300.0
in release 1.0), 282,560 um of wire and 127.3 mW on the workload at TT
(estimate). The mutant draw caught 29 of 30 and 18 of 20 in control, with
the survivors of the run record *First mutant runs*. ``--record`` wrote
these figures into runs/signoff.csv. The power check at SS
(``signoff/power_ss/pcl_top.toml``, ``--only power``) gives 126.2 mW.

The ``--release`` run passed as well::

   PASS  gatesim      24 of 24 items passed, 564 s
   PASS  mutants      2 of 2 items passed, 870 s
   PASS  drc          3 of 3 items passed, 6511 s
   PASS  routing      6 of 6 items passed, 8515 s
   SIGNOFF PASS pcl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project checks
--------------

``make signoff`` ended without error. Every project check passed::

   flat_timing: PASS setup WNS 34.8 ps (func SS), hold WNS 9.3 ps (func FF), 8 sessions
   ir_total: PASS VDD 1.41% at peak (1.06% top + 0.36% lane), 1.77% at 1.25 x peak; VDD_SW 1.37% at peak (1.01% top + 0.36% lane), 1.71% at 1.25 x peak; VSS 1.40% at peak (1.07% top + 0.33% lane), 1.75% at 1.25 x peak; limit 2.4% at peak, 3.0% at 1.25 x peak
   scan_shift_sim: PASS top with four lanes, 8 chains, core_clk +0 and -300 and +300 ps against pclk (822 s)
   isolation_sim: PASS lanes 2-3 at X, 196 clamp outputs known, 4815 top registers and every output equal to the shadow top, two_lanes traffic checked, 994 s (1029 s)
   mbist_sim: PASS lanes 0-3 and both rule banks done, none failed, 34 SRAMs, 669 s (693 s)
   clock_tree: PASS pclk skew up to 18.4 ps, core_clk skew up to 61.0 ps, 4 sessions
   top_views: PASS table: 24 rows, every budget met and no view optimistic by more than 10.0 ps

The reset, floorplan, chain (8 chains of 599 to 602 top flops and 16 lock-up
latches), SLVT (0%), exception and UPF (196 clamps, both power states) checks
pass as well. The worst row of the views' table is 6.2 ps optimistic (match
outputs, SS hold), and the outputs are up to 53.1 ps pessimistic (match
outputs, SS setup). Flat hold equals sign-off's.

Flat setup (+34.8 ps) reads 14.1 ps below the top's sign-off figure. Its
report, read after the release from this run's build, shows why. Four of the
five worst setup paths of func at SS are the same path in each lane, from
``u_fetcher1/u_fifo/read_ptr[1]`` to ``u_intersect01/a_below`` (+34.8 ps), and
the fifth ends at ``a_same`` in lane 0 (+43.5 ps). The top's sign-off reads
the lanes through their Liberty views and does not time a path inside a lane.
The lane's own sign-off report (func, SS) gives that path the same slack:

::

   flat   u_lane0/u_fetcher1/u_fifo/read_ptr[1] -> u_lane0/u_intersect01/a_below   34.8 slack (MET)
   lane   u_fetcher1/u_fifo/read_ptr[1] -> u_intersect01/a_below   0.0348 slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (46b13f1)
     - this run
   * - top setup, sign-off
     - +34.9 ps
     - +48.9 ps
   * - top hold, sign-off
     - +9.4 ps
     - +9.3 ps
   * - flat timing
     - +30.8 ps, +5.4 ps
     - +34.8 ps, +9.3 ps
   * - top power at TT and SS (estimates)
     - 127.2 mW, 126.1 mW
     - 127.3 mW, 126.2 mW
   * - ECO router violations at the end
     - 857
     - 0

What was not run
----------------

``make handoff LANE_RUN=build/signoff/release/pcl_lane
TOP_RUN=build/signoff/release/pcl_top`` then collected the views in the clone
at 5d76cf2, and ``make pictures-gds`` drew the routed pictures::

   handoff_manifest: PASS 26 files in build/handoff/MANIFEST, pcl_lane SIGNOFF PASS, pcl_top SIGNOFF PASS

No capture mode was timed or simulated, as in release 1.0. The lane's
``--release`` run is the one of b69f6af, not repeated on the later commits,
whose lane files are the same.
