Closing run, fourth attempt
===========================

The fourth attempt is one ``make signoff THREADS=8 RECORD=--record`` from a
clean checkout of commit 46b13f1, with ``build/`` empty, started at 14:49 UTC
and ended at 20:01 UTC. It differs from the third attempt (d5d3728) only in
the top's timing views, whose session now keeps the clock ports' driving cell
and characterizes the data inputs at the slews that the SDC's driver gives
(run record *Top views on the third attempt's databases*).
Both levels give SIGNOFF PASS, and flat timing, IR of both levels and every
project check pass on its netlists, the comparison of the top's views with
flat timing included. ``make signoff`` ended without error, which no earlier
attempt did.

The same checkout then ran ``signoff run --release`` at both levels and
``make handoff`` from the two release runs. That is release 1.0 (release note
*Release 1.0*).

The lane
--------

Every stage of the lane gave the figures of the third attempt: +27.9 ps of
setup and +10.4 ps of hold at sign-off, 31,246 placed cells, 180,910 um of
wire. Sign-off (``--record``), beside the top's build::

   SIGNOFF PASS pcl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``--release`` run (4 jobs, output in ``build/signoff/release/pcl_lane``)
followed it, also beside the top's build::

   PASS  lvs          7 of 7 items passed, 109 s
   PASS  gatesim      22 of 22 items passed, 968 s
   PASS  drc          3 of 3 items passed, 989 s
   PASS  mutants      2 of 2 items passed, 1167 s
   SIGNOFF PASS pcl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The power check at SS (``signoff/power_ss/pcl_lane.toml``, ``--only power``)
gives 27.7 mW (28.6 mW at TT, estimates).

The top
-------

The top's stages repeated the third attempt line for line, as the flow is
pinned to 8 threads. Global route added 144 slew and 570 hold buffers and read
-4.23 ps and +10.79 ps (the latter with the lane pins' extra 30 ps). Detailed
route ended with 0 violations and 281,251 um of wire. The ECO's first round
found one slew miss and eight hold endpoints under the margin, and its router
stopped on the same pin and was retried in the same way::

   eco: round 1 extracted, setup 33.3 ps, hold 6.1 ps, 1 slew misses
   eco: g_result\[0\].u_result_port/u_queue1/g_row\[1\].data\[13\]$_DFF_P_/D has no access point, attempt 1: 142 nets within 1.5 um of g_result\[0\].u_result_port/u_queue1/g_row\[1\].data\[13\]$_DFF_P_ are routed again
   [INFO DRT-0199]   Number of violations = 857.
   eco: round 2 extracted, setup 34.9 ps, hold 9.4 ps, 0 slew misses

The 857 router violations are the clock nets' double-spacing rule against the
rails, as in the third attempt, and the deck does not judge them.

The top's views, written one corner a session::

   top_input_slews: 193 data inputs at SS, slews 7.1 to 180.9 ps
   top_abstract: core_clk reference register u_lane2/u_fetcher2/u_fifo/g_entry[1].word[50]$_DFF_P_/CLK at 540.1 to 568.0 ps, mean register arrival 554.2 ps
   top_abstract: 374 setup checks raised for the derates and the reference register by 12.7 to 86.3 ps

Sign-off of the top
-------------------

Beside the project checks and the top's ``--release`` run, in 77 minutes::

   PASS  drc          3 of 3 items passed, 2694 s
   PASS  lvs          7 of 7 items passed, 3287 s
   PASS  electrical   25 of 25 items passed, 3435 s
   PASS  slack        72 of 72 items passed, 3436 s
   PASS  ir           3 of 3 items passed, 3702 s
   PASS  routing      6 of 6 items passed, 4501 s
   SIGNOFF PASS pcl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the third attempt's: setup +34.9 ps and hold +9.4 ps over
every mode at SS and FF, 4,299.9 um2 of cells, 281,250 um of wire, 127.2 mW
on the workload at TT (estimate) and 1,434 excepted endpoints. The power
check at SS (``signoff/power_ss/pcl_top.toml``, ``--only power``) gives
126.1 mW. ``--record`` wrote runs/signoff.csv again with the figures that it
already held.

Project checks
--------------

::

   flat_timing: PASS setup WNS 30.8 ps (func SS), hold WNS 5.4 ps (func FF), 8 sessions
   ir_total: PASS VDD 1.41% at peak (1.06% top + 0.36% lane), 1.77% at 1.25 x peak; VDD_SW 1.37% at peak (1.01% top + 0.36% lane), 1.71% at 1.25 x peak; VSS 1.40% at peak (1.07% top + 0.33% lane), 1.75% at 1.25 x peak; limit 2.4% at peak, 3.0% at 1.25 x peak
   scan_shift_sim: PASS top with four lanes, 8 chains, core_clk +0 and -300 and +300 ps against pclk (522 s)
   isolation_sim: PASS lanes 2-3 at X, 196 clamp outputs known, 4813 top registers and every output equal to the shadow top, two_lanes traffic checked, 502 s (519 s)
   mbist_sim: PASS lanes 0-3 and both rule banks done, none failed, 34 SRAMs, 293 s (305 s)
   clock_tree: PASS pclk skew up to 24.9 ps, core_clk skew up to 61.0 ps, 4 sessions
   top_views: PASS table: 24 rows, every budget met and no view optimistic by more than 10.0 ps

The reset, floorplan, chain (8 chains of 599 to 602 top flops and 16
lock-up latches), SLVT (0%), exception and UPF (196 clamps) checks pass as
well. The views' table equals the one of the run record *Top views on the
third attempt's databases*: the worst row is 3.2 ps optimistic (APB outputs,
SS hold) and the outputs are up to 57.0 ps pessimistic (match outputs, SS
setup).

.. list-table::
   :header-rows: 1

   * - top views, worst row against flat timing
     - third attempt (d5d3728)
     - fourth attempt (46b13f1)
   * - header inputs, SS setup
     - 19.1 ps optimistic, FAIL
     - 8.3 ps pessimistic
   * - match_ready, SS setup
     - 12.5 ps optimistic, FAIL
     - 0.1 ps pessimistic
   * - APB inputs, SS setup
     - 10.8 ps optimistic, FAIL
     - 1.4 ps pessimistic
   * - ``make signoff``
     - ended with an error
     - ended without error

Release runs and hand-off
-------------------------

The top's ``--release`` run (6 jobs, output in
``build/signoff/release/pcl_top``) ran beside the recorded one::

   PASS  gatesim      22 of 22 items passed, 430 s
   PASS  mutants      2 of 2 items passed, 619 s
   PASS  lvs          7 of 7 items passed, 1324 s
   PASS  drc          3 of 3 items passed, 2531 s
   PASS  routing      6 of 6 items passed, 4339 s
   SIGNOFF PASS pcl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff LANE_RUN=build/signoff/release/pcl_lane
TOP_RUN=build/signoff/release/pcl_top`` then collected the views::

   handoff_manifest: PASS 26 files in build/handoff/MANIFEST, pcl_lane SIGNOFF PASS, pcl_top SIGNOFF PASS

A copy of that manifest is kept as runs/release-1.0-manifest.txt. The layout
pictures drawn from this run's GDS (``make pictures-gds``) equal the
committed ones.

What failed or was not checked
------------------------------

- The ECO router's 857 remaining violations were read from its report only.
  Sign-off's DRC judged the GDS: on 333 of the die's 1,665 windows in the
  recorded run, and on the whole die under ``--release``.
- Flat hold at the top is +5.4 ps against +9.4 ps at sign-off with the
  lane's views, at ``func`` FF.
- The top's ``--release`` run ran beside the recorded sign-off run and the
  project checks, on 6 jobs, to save time. Both read the same databases.
