Closing run, first attempt
==========================

The first attempt at the closing run started as one
``make signoff THREADS=8 RECORD=--record`` from a clean checkout of commit
413db36, with ``build/`` empty. It carried the fixes for findings F1 to F8 of
the design review (Findings after the second top route). It was stopped in
the top's detailed route, and the rest ran from a later commit. It is
therefore not the clean-checkout run that sign-off needs.

What ran
--------

- The lane at 413db36 ran from synthesis to GDS and views (19:29 to
  20:23 UTC). The ECO rounds read::

     eco: round 1 extracted, setup 30.6 ps, hold 2.7 ps
     eco: round 1, 0 cells resized, 2 nets to route again
     eco: round 2 extracted, setup 30.6 ps, hold 10.4 ps
     final: mode func, WNS 30.6 ps, TNS 0.0 ps, hold 10.4 ps

- The top at 413db36 ran from synthesis to global route (20:23 to
  20:37 UTC), and was then stopped in detailed routing (see the next section).
- The top at ce4fd41 ran from global placement to GDS (20:45 to 23:17 UTC) in
  the same build folder. The lane's inputs are the same at both commits, and
  make's content hashes kept the lane's stages.
- Sign-off ran by ``signoff run`` directly, with ``--record``, first for the
  lane beside the top's build and then for the top. The project checks ran
  from make.

The stages ran with 8 threads. The figures below come from this run.

Supply pins of the clamp-control buffers
----------------------------------------

Reading ``12_grt.odb`` of the top at 413db36 showed 26 instances with no
supply connection. They are the clamp-control buffers that placement adds
(``test_mode_lane0`` to ``isolate_lane3_repeater1``). Placement marked them
dont_touch as soon as they were built, and ``global_connect`` skips dont_touch
cells::

   [WARNING ODB-0383] test_mode_lane2_repeater4 is marked do not touch and will be skipped in global connections.

The grid check and LVS would have failed on them. Placement now connects their
supply pins before marking them (ce4fd41). The top's placement stage also
hashes ``flow/top/place.tcl``, which it did not before, and that change
therefore rebuilt placement. After the fix ``11_cts.odb`` has no instance with
an unconnected supply pin.

Top ECO rounds
--------------

Global route ended with -24.1 ps of setup, +11.3 ps of hold and no overflow,
and the route with 0 violations after 46 minutes. The ECO rounds read::

   eco: round 1 extracted, setup 20.9 ps, hold 0.1 ps
   [INFO RSZ-0034] Found 54 slew violations.
   [INFO RSZ-0039] Resized 22 instances.
   [INFO RSZ-0038] Inserted 5 buffers in 32 nets.
   [INFO RSZ-0032] Inserted 37 hold buffers.
   eco: round 1, 22 cells resized, 127 nets to route again
   eco: round 2 extracted, setup 11.5 ps, hold -0.6 ps
   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   eco: round 2, 0 cells resized, 28 nets to route again
   final: mode func, WNS 11.5 ps, TNS 0.0 ps, hold 5.7 ps

The second round found 25 slew misses on the extracted view and repaired
none. ``repair_design`` finds them from the SPEF but sizes and buffers by its
wire estimates, by which these nets pass. They are the table loader's
broadcast of ``tbl_wdata`` to the lanes (a BUFx2 or INVx3 driving three lane
pins about 185 um apart, 52 fF of extracted wire), and the final report
shows them up to 43.6 ps over the 320 ps limit::

   place2809/Y                           320.00  363.56  -43.56 (VIOLATED)
   u_table_loader/_0870_/Y               320.00  357.69  -37.69 (VIOLATED)

In the fix (f502e9f), each driver still over the slew limit on the extracted
view takes the next larger cell of its family in each round, and a round also
runs while slew misses remain, up to three rounds. On this run's routed top
(``13_route.odb`` and round 1's SPEF) the first round then upsized 28 drivers
and left no slew miss on the extracted view::

   eco: round 1 extracted, setup 20.9 ps, hold 0.1 ps, 55 slew misses
   eco: 28 drivers upsized for slew, 0 slew misses left
   eco: round 1, 50 cells resized, 183 nets to route again

A rebuild of the ECO stage alone from this run's ``13_route.odb`` with the
fix (6 threads, outside make) then read at its second round::

   eco: round 2 extracted, setup 11.5 ps, hold -0.6 ps, 1 slew misses
   eco: 1 drivers upsized for slew, 0 slew misses left

After the second round's rerouting, the third round's extraction found
nothing left to repair::

   eco: round 3 extracted, setup 11.5 ps, hold 5.7 ps, 0 slew misses

The final stage, GDS and sign-off were not run on that rebuild.

Sign-off
--------

The lane's run (ce4fd41 checkout, lane databases of 413db36) gives::

   SIGNOFF PASS pcl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +27.9 ps and hold +10.4 ps over every mode at SS and FF, and
24,206 cells at synthesis, 28.6 mW at TT on the workload.

The top's run gives::

   SIGNOFF FAIL pcl_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

with setup +12.1 ps and hold +5.7 ps over every mode at SS and FF, 16
exceptions covering 1,386 endpoints, and 128.2 mW at TT on the workload.
Every other check passes. The lines that decided::

   FAIL  electrical   21 of 25 items passed, 3138 s
           fail slew/func/SS: 25 pins over; worst place2809/Y 0.3636 ns (at most 0.32), u_table_loader/_0870_/Y 0.3577 ns (at most 0.32)
   PASS  slack        72 of 72 items passed, 3140 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  grid         9 of 9 items passed, 2418 s
   PASS  lvs          7 of 7 items passed, 2512 s

The IR drop of the top alone is 1.06% on VDD, 1.01% on VDD_SW and 1.07% on VSS
at the workload's power, against 1.9% for the top's share.

Project checks
--------------

The project checks ran from make on the databases and sign-off runs of this
run.

- Pass: SLVT share (0 of 157,041 instances), floorplan and chains at both
  levels (top chains of 599 to 602 flops, 8 lock-up latches at the 8 clock
  changes), clock tree (core_clk skew up to 61.0 ps), scan shift (8 chains of
  2,683 to 2,688 flops, core_clk 0, -300 and +300 ps against pclk), reset-X at
  both levels, MBIST (34 SRAMs), exception endpoints (21 exceptions, each
  path exception endpoint a reset synchroniser input or a crossing).
- Fail: the isolation simulation::

     isolation_sim: FAIL a control output unknown in 3386 cycles, equally in the shadow, so not through a clamp (631 s)

  The unknown output is ``scan_out`` (``11x1111x``). Because the top segment
  comes last on each chain, ``scan_out[k]`` in functional modes shows the last
  pclk flop of the chain. On two chains that is a hold register of the table
  crossing, which has no reset by design. The shadow top reads the same, so
  the unknown does not come through a clamp. The fix belongs in stitching,
  which must end each chain on a flop that has a reset. It was not made in
  this attempt.
- Fail: the new UPF check (``make upf-check``) finds 23 buffers on VDD between
  outputs of ``u_lane2`` and ``u_lane3`` and their clamps, put there by hold
  repair at the clock stage. Their inputs float while VDD_SW is off. Marking
  the lane output nets dont_touch at placement made placement's setup repair
  stop with ODB-0373, and that change was not kept.
- Pass: flat timing of the top with four lane netlists, every mode at SS and
  FF::

     flat_timing: PASS setup WNS 19.4 ps (func SS), hold WNS 4.8 ps (func FF), 8 sessions

- Pass: IR of both levels together, VSS now summed::

     ir_total: PASS VDD 1.41% at peak (1.06% top + 0.36% lane), 1.77% at 1.25 x peak; VDD_SW 1.37% at peak (1.01% top + 0.36% lane), 1.71% at 1.25 x peak; VSS 1.40% at peak (1.07% top + 0.33% lane), 1.75% at 1.25 x peak; limit 2.4% at peak, 3.0% at 1.25 x peak

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless marked)
     - second top route (364e6e4)
     - first closing attempt (ce4fd41)
   * - top setup, every mode, SS and FF
     - +31.3 ps
     - +12.1 ps
   * - top hold, every mode, SS and FF
     - -9.3 ps (``hdr_data[6]`` at FF)
     - +5.7 ps
   * - lane hold
     - +2.7 ps
     - +10.4 ps
   * - top slew, worst pin
     - 2.30 ns (clamps' ``test_mode`` inputs)
     - 0.364 ns (``place2809/Y``, table loader broadcast), 25 pins
   * - equivalence and RTL check at the top
     - two tool rows (stitched ``u_lane0/scan_in``)
     - pass
   * - excepted endpoints at the top
     - 1,656 (14 exceptions)
     - 1,386 (16 exceptions)
   * - IR of both levels, project sum at peak
     - VDD 1.41%, VDD_SW 1.37%, VSS not summed
     - VDD 1.41%, VDD_SW 1.37%, VSS 1.40%

What was not checked
--------------------

- This is not the clean-checkout run that sign-off needs. The top was
  rebuilt from placement in the same build folder, and the sign-off runs were
  started by hand after a make race (two makes rewriting the same hash files
  at once) stopped the first start of the top's sign-off. The next run must be
  one ``make signoff`` from a clean checkout.
- The slew fix (f502e9f) has been run only through the ECO stage outside
  make, not to sign-off.
- The top's views and ``make top-views-check`` ran on copies of this run's
  databases. The views are optimistic by up to 90.2 ps on the input port
  groups, because ``write_timing_model`` leaves out the SDC's derates.

