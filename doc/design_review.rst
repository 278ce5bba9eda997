Design review
=============

The specification was reviewed before design work by reviewers who had no part
in it and were given only the requirements and the specification. They worked
concrete cases through it and reported the faults that they could show. A
second reading of the specification against the requirements added cases S1 to
S5. Each fault below was fixed in the specification before the RTL was written.
The last column names the testbench run (``+test=NAME`` of ``pcl_tb``) or flow
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Headers alternating 0 and 4 matches settle at 2.5 cycles a header,
       because an empty intersection took an arbiter cycle and sent a no-match
       word. Three candidates a header with two dropped settle at 3 cycles,
       because the rule check took one candidate a cycle.
     - serious
     - An empty intersection is a ``res_empty`` strobe that frees its slot
       without arbitration, and a header with no survivor sends no word. The
       bank is selected by ``id[0]``, each bank has an arbiter, and both banks
       are read every cycle.
     - ``workload`` (``cycles_per_header`` at most 2.0, with empty
       intersections and dropped candidates)
   * - R2
     - Boot code loads lane 2 while it is in reset and isolated. The clamped
       ``lane_idle`` reads 1, the request goes out, the clamped ``tbl_done``
       stays low, and ``apb_pready`` does not rise. An MBIST start on an
       isolated lane does not finish. A table write during MBIST collides
       with the MBIST mux.
     - serious
     - The core side checks each access on arrival and refuses it at once
       with ``apb_pslverr`` unless every target lane is out of reset and
       isolation, disabled, idle and not under MBIST. Rule access is refused
       during top MBIST.
     - ``refused``
   * - R3
     - One write clears lane 2's enable and sets its isolation and reset
       mid-traffic. Its headers in flight do not finish and their slots stay
       taken, so after power-up the lane is not chosen again.
     - serious
     - Setting a lane's reset or isolation bit is refused unless the lane is
       disabled and idle. The power-down and power-up order is specified.
     - ``refused``, ``lane_reset`` (power-down, power-up, reload, rate
       measured again)
   * - R4
     - The core side acknowledges a table read, the pclk side's first
       synchroniser stage has seen it, and ``core_rst_n`` then clears the
       read data. APB completes the read with a zero word and no error.
     - serious
     - The command, write-data and read-data hold registers of the crossing
       have no reset. The outcome of a reset in each phase is specified.
     - ``core_reset`` (reset in each cycle of a read and a write crossing),
       ``min_resets``
   * - R5
     - The kit's SRAM Liberty charges 2.69 mW a macro at 1.0 GHz, and
       ``macro_mw`` adds to it. Setting it to 1.8 mW would count 4.49 mW.
     - minor
     - No ``macro_mw`` is set, and the grids are sized for the Liberty
       figure, which is above the requirements' estimates.
     - sign-off power and IR at both levels (first closing attempt, pass)
   * - R6
     - At 80 x 230 um the lane is 50.1% used, not 52%, and a 360 x 425 um top
       is 52.1%, not 54%.
     - minor
     - The first outlines are 80 x 222 um and 360 x 411 um, and both are reset
       from the first synthesis by the same formula.
     - floorplan check in CI
   * - R7
     - M7 is vertical in ASAP7, so it cannot carry the top's east-west buses
       over the lanes.
     - minor
     - East-west top routing over the lanes uses the reserved third of M6. M7
       carries vertical drops and the power straps.
     - lane abstract with the M6 bands open, and the top's global route (no
       overflow, first closing attempt)
   * - S1
     - A rule write stalls bank 0 in the cycle where the header's first
       candidate (bank 0) would be read, while bank 1 checks its last
       candidate. The last candidate is dropped and finds the survivor hold
       empty, so the slot is freed. The first candidate then passes and waits
       in the hold without a last flag.
     - serious
     - Any stall of either bank stalls both bank pipelines and both arbiters,
       and verdicts are put back in lane order before the survivor hold.
     - ``tables`` (a rule write in each cycle of a two-candidate header)
   * - S2
     - After one long ``match_ready`` stall, with IDs 2, 4, 5, 7 a header and
       one survivor, the two arbiters settle into a pattern that takes 16
       candidates in 10 cycles, and the block stays at 2.5 cycles a header.
     - serious
     - Each lane's candidates are queued for each bank separately, four deep,
       and lane order is restored before the survivor hold. The single result
       register of the reviewed specification was not built, and the failing
       pattern was therefore not reproduced.
     - ``stalls`` (rate measured again after a long stall)
   * - S3
     - The top's chains pass between pclk and core_clk flops. In shift the
       two clocks come from separate pins, and a 300 ps skew makes a chain
       lose a bit, while sign-off and an aligned shift simulation pass.
     - serious
     - Flops are grouped by clock in each chain, with a lock-up latch at every
       change of clock. The shift simulation runs with the clocks skewed both
       ways.
     - ``make scan-shift-sim`` (core_clk 300 ps early and late), and
       ``make scan-shift-sim-fails``, whose lock-up latch held open loses a
       bit at 300 ps. The chain check of ``check_floorplan`` requires a latch
       at every change of clock.
   * - S4
     - Top MBIST is started while candidates still wait in the top's result
       path, or with a lane enabled, and those candidates are checked against
       test patterns. A lane is enabled while its own MBIST runs and walks
       test patterns.
     - serious
     - Top MBIST start is refused unless every lane is disabled and idle and
       no header is in flight. Enabling a lane is refused while its own or the
       top's MBIST runs.
     - ``refused``, ``mbist`` (enable and rule access under top MBIST)
   * - S5
     - An MBIST start on an isolated lane is accepted, does not end, and blocks
       the later reload. Resetting or isolating a lane during its MBIST loses
       its result.
     - serious
     - A lane MBIST start needs the lane out of reset and isolation. Setting
       its reset or isolation is refused while its MBIST runs.
     - ``refused``

Findings after the second top route
-----------------------------------

Reading the second top route and its sign-off run gave the cases below. Each
is fixed in the flow, the constraints or the bench, and covered by the run
named in the last column. "Closing run" is the clean-checkout ``make signoff``
run of 46b13f1 (run record *Closing run, fourth attempt*), in which every
check named below passed. Its first attempt (run record *Closing run, first
attempt*) had already passed the sign-off checks for F1 to F4 and F9, and the
project check for F5.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - At sign-off of the second top route, hold misses by 9.3 ps at FF from
       ``hdr_data[6]`` into the ingress skid register, while that route's ECO
       round saw +42.6 ps on the same path. The ECO round extracted the routed
       database before its rerouting, and the rerouting removed 14 fF of
       coupling from the input's net. The flow's final report also read the
       SDC before the SPEF (run record *Top, second route*, ECO round).
     - serious
     - The ECO stage repairs in rounds. Each round extracts the current
       routed database in a separate session and reads the SDC after the
       SPEF, as sign-off does. A second round runs when the first one's
       rerouting left a miss. The final report reads the SDC after the SPEF.
     - closing run, hold at FF and SS in every mode at both levels
   * - F2
     - One BUFx2 at the ``test_mode`` pin drives the clamp controls of lanes
       2-3 across the strip, with 2.30 ns of slew. The net is constant in
       every mode, so no timing repair buffers it.
     - serious
     - ``test_mode`` and the isolation enables of lanes 2-3 get placed buffer
       trees to each lane's pin and clamp control, with a repeater every
       100 um, kept by dont_touch.
     - closing run, electrical at the top
   * - F3
     - Stitching leads each top chain into ``u_lane0/scan_in``, a lane input
       that the RTL ties to the port, so equivalence and the RTL check see
       eight lane inputs change.
     - minor
     - Each chain runs through lanes 0 to 3 first and then through the flops
       of the top. Only the scan ports then change.
     - closing run, equiv and rtl; ``make top-check-chains`` and
       ``make scan-shift-sim``
   * - F4
     - The crossing bounds apply in shift too, so the hold check through the
       lock-up latches between the two clocks is not made.
     - serious
     - In shift the two clocks are timed as related clocks. The crossing
       bounds stay in the other modes.
     - closing run, hold in shift at FF and SS
   * - F5
     - Sign-off counts 14 exceptions and 1,656 excepted endpoints at the
       top, and no document gives what each exception covers.
     - minor
     - The specification lists every exception with its reason and the
       endpoints it covers in each mode (Timing exceptions).
     - ``make exception-endpoints``
   * - F6
     - ``ir_total`` adds the lane's drop to the top's on VDD and VDD_SW
       only, so a ground drop over the shared limit passes.
     - minor
     - VSS is summed and judged like the supplies.
     - ``make ir-total``, ``make ir-total-fails`` (case ``over_ground``)
   * - F7
     - Lane mutant 101 (first-level ``b_valid`` stuck at 1) survives and is
       not shown equivalent.
     - minor
     - Not fixed. No bench case was found that reaches a merge step with
       field 1's head invalid, and a bounded proof of fetchers 0-1 with the
       unit found none within 21 cycles of reset. No unbounded proof
       finished, so the mutant stays listed as a survivor.
     - ``tests/formal`` (bounded only), ``signoff`` mutants at the lane
   * - F8
     - Lane hold at sign-off is +2.7 ps, and hold inside a lane reads a few
       ps worse in flat timing.
     - minor
     - The ECO rounds repair hold with a 10 ps margin at both levels.
     - closing run, hold at both levels and ``make flat-timing``
   * - F9
     - The clamp-control buffers are marked dont_touch as soon as they are
       built, and ``global_connect`` skips dont_touch cells, so all 26 of
       them had no VDD or VSS connection in the global-routed top (found by
       reading ``12_grt.odb`` of the first closing attempt at 413db36). The
       grid check and LVS would have failed on them.
     - serious
     - Placement connects their supply pins before marking them. The top's
       placement stage now also hashes ``flow/top/place.tcl``, which it did
       not, so a change there rebuilds placement.
     - closing run, grid and LVS at the top
   * - F10
     - The top's second ECO round found 25 slew misses on the extracted view
       and repaired none, up to 43.6 ps over the 320 ps limit on the table
       loader's broadcast to the lanes. ``repair_design`` sizes and buffers
       by its wire estimates, by which these nets pass.
     - serious
     - Each driver still over the limit on the extracted view takes the next
       larger cell of its family. A round also runs while slew misses remain,
       up to three rounds.
     - ECO rounds on the routed top of the first closing attempt (28 drivers
       upsized, no slew miss left); closing run, electrical at the top
   * - F11
     - Hold repair at the top's clock stage put buffers on VDD between
       outputs of ``u_lane2`` and ``u_lane3`` and their clamps.
       ``make upf-check`` found 23 of them on the final database of the first
       closing attempt. Their inputs float while VDD_SW is off, so the
       isolation boundary is not at the lane's pins.
     - serious
     - After every repair at placement, the clock stage, global route and
       the ECO rounds, a buffer chain between a switched lane's output and
       its clamp is moved behind the clamp, which keeps the path's delay.
       Marking the clamps or those nets dont_touch instead stops
       ``repair_timing`` with RSZ-3009 or ODB-0373.
     - ``make upf-check`` on the clock-stage database of the first closing
       attempt after the move (22 buffers at that stage, all moved, PASS);
       closing run, ``make upf-check``
   * - F12
     - ``scan_out`` is unknown after reset in the isolation simulation, in
       the top with lanes 2-3 at X, and equally in a reference copy of the top
       whose lanes 2-3 are idle. Two chains end on hold registers of the table
       crossing, which have no reset. This follows from putting the top segment
       last (F3).
     - minor
     - Each top chain ends on a core_clk flop with a synchronous reset and an
       ungated clock, behind a second lock-up latch after the pclk flops. The
       scan outputs count from core_clk.
     - isolation and scan shift simulations on the stitched netlist of the
       first closing attempt's placement (PASS); closing run,
       ``make isolation-sim`` and ``make scan-shift-sim``
   * - F13
     - The top's Liberty views are 29.7 to 90.2 ps optimistic on every input
       port group at SS and FF against flat timing. ``write_timing_model``
       sets the SDC's derates aside, and the SDC launches inputs from a
       reference register's latest (setup) or earliest (hold) arrival, not
       from the mean.
     - serious
     - The views are written from the flat netlists, and each input check is
       raised by what the derates and the reference register's spread take
       from its worst slack in the same session.
     - ``make top-views-check`` on the first closing attempt's databases
       (worst row 9.3 ps optimistic, PASS); closing run,
       ``make top-views-check``
   * - F14
     - On the third closing attempt's databases the top's views were 19.1 ps
       optimistic on the header inputs at SS setup (12.5 ps on
       ``match_ready``, 10.8 ps on the APB inputs). The view session dropped
       the driving cell of the clock ports, and ``at_mean_arrival`` therefore
       took a different reference register from the one that sign-off takes.
       The scalar checks of the inputs were also written at zero slew, where
       the SDC's driver gives up to 78 ps at a header port.
     - serious
     - The view session keeps the clock ports' driving cell, and each data
       input is set to the slew that the SDC's driving cell gives at that
       port, measured on the routed top before each view.
     - ``make top-views-check`` on the third attempt's databases with the
       views of 46b13f1 (worst row 3.2 ps optimistic, PASS); closing run,
       ``make top-views-check``

Findings after release 1.0
--------------------------

Two faults of release 1.0 were shown after it, each with a failing case. Both
are fixed in the RTL or the UPF and covered as the last column says. Release
1.1 carries both fixes (run record *Closing run of the power-on fix*).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Power-on from a random state, with ``core_rst_n`` falling first and
       ``presetn`` 8.8 ns later, both at their minimum lengths. The pclk
       side's busy flop comes up 1 and raises a request before presetn's
       synchroniser acts, and holds it until the third pclk edge after
       ``presetn`` falls. The core side leaves its reset, counts its 15-cycle
       hold-off and carries out that request with unreset hold registers:
       LANE_RESET reads 0, where 0xC is expected. A write left pending at the
       pclk side across both resets is carried out the same way, from
       ``presetn`` 3 ns behind ``core_rst_n`` on (a core register, a lane
       table word or a rule entry).
     - serious
     - The core side takes no request before the 66th core_clk edge after
       ``core_rst_n`` rises (a hold-off of 63 cycles), which outlasts the
       clearing of such a request for any ``presetn`` asserted before
       ``core_rst_n`` is released. The integration notes require that order
       at power-on.
     - ``power_on`` (fails without the fix), also on the final netlists in
       the closing run of release 1.1, and ``reset-x-sim`` in the same
       power-on order
   * - P2
     - A low-power checker or UPF-aware simulator given ``pcl_top.upf`` finds
       no state in which ``PD_LANE_SW`` is off, so it cannot show that the
       clamps cover every output of ``u_lane2`` and ``u_lane3``.
     - minor
     - Port states for the three supplies and a power state table with
       ``ALL_ON`` and ``LANES_SW_OFF`` (VDD on, VDD_SW off).
     - ``make upf-check``, which fails on a table without the off state and
       on one with VDD off, and passes in the closing run of release 1.1
