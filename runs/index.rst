Runs
====

One row for each run that reached a result. WNS, TNS and hold are in ps: at
the placed stage core_clk at SS with ideal clocks; after routing the flow's
own report at SS and FF with extracted parasitics (marked flow) or the whole
sign-off run over every mode at SS and FF (marked sign-off). Overflow is
global routing's, DRC the detailed router's violation count. Cells are
placed instances without taps and fillers.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - record
   * - lane trial placement
     - pcl_lane
     - 553e0ea
     - detailed placement
     - +44.9
     - 0
     - +36.5
     - not run
     - not run
     - 26,200
     - :doc:`trial-placement`
   * - top trial placement
     - pcl_top
     - 553e0ea
     - detailed placement
     - +14.2
     - 0
     - +21.1
     - not run
     - not run
     - 27,976
     - :doc:`trial-placement`
   * - lane first route
     - pcl_lane
     - 354e1a5
     - detailed route
     - +114.3 (flow)
     - 0
     - -1.5 (flow)
     - 0
     - 6
     - not counted
     - :doc:`lane-first-route`
   * - lane second route
     - pcl_lane
     - 052266e
     - sign-off
     - +7.7 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0
     - not counted
     - :doc:`lane-signoff-first`
   * - lane third route
     - pcl_lane
     - 15efc22
     - sign-off
     - +30.7 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - not counted
     - :doc:`lane-signoff-first`
   * - lane ECO round
     - pcl_lane
     - df7e81b
     - SIGNOFF PASS
     - +27.9 (sign-off)
     - 0
     - +2.7 (sign-off)
     - 0
     - 0
     - 31,245
     - :doc:`lane-eco`
   * - top first route
     - pcl_top
     - e01c677
     - whole sign-off run
     - -11.2 (sign-off)
     - -34.9
     - -27.2 (sign-off)
     - 0
     - 2,631
     - not counted
     - :doc:`top-first-route`
   * - clean checkout, ``make signoff``
     - both
     - be2a729
     - whole sign-off run at both levels
     - lane +27.9, top -11.2 (sign-off)
     - top -34.9
     - lane +2.7, top -27.2 (sign-off)
     - 0
     - top 2,631
     - 31,245 lane
     - README
   * - top second route
     - pcl_top
     - 364e6e4
     - whole sign-off run, not recorded
     - +31.3 (sign-off)
     - 0
     - -9.3 (sign-off)
     - 0
     - 0
     - not counted
     - :doc:`top-second-route`
   * - first closing attempt
     - pcl_lane
     - 413db36
     - whole sign-off run (recorded), PASS
     - +27.9 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0
     - 0
     - 31,246
     - :doc:`closure-first`
   * - first closing attempt
     - pcl_top
     - ce4fd41
     - whole sign-off run (recorded), FAIL on slew
     - +12.1 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 32,057
     - :doc:`closure-first`
   * - second closing attempt
     - pcl_lane
     - 8c8501f
     - whole sign-off run (recorded), PASS; also PASS under ``--release``
     - +27.9 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0
     - 0
     - 31,246
     - :doc:`closure-second`
   * - second closing attempt
     - pcl_top
     - 8c8501f
     - ECO round 1, stopped by the router (DRT-1231)
     - -3.6 (global route)
     - not counted
     - +19.6 (global route)
     - 0
     - 0 (detailed route)
     - not counted
     - :doc:`closure-second`

   * - third closing attempt
     - pcl_lane
     - d5d3728
     - whole sign-off run (recorded), PASS; also PASS under ``--release``
     - +27.9 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0
     - 0
     - 31,246
     - :doc:`closure-third`
   * - third closing attempt
     - pcl_top
     - d5d3728
     - whole sign-off run (recorded), PASS; project check of the top's views FAIL
     - +34.9 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 857 (ECO router, spacing rule of the clock nets only; sign-off DRC PASS)
     - 31,689
     - :doc:`closure-third`
   * - fourth closing attempt, release 1.0
     - pcl_lane
     - 46b13f1
     - whole sign-off run (recorded), PASS; also PASS under ``--release``
     - +27.9 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0
     - 0
     - 31,246
     - :doc:`closure-fourth`
   * - fourth closing attempt, release 1.0
     - pcl_top
     - 46b13f1
     - whole sign-off run (recorded), PASS; every project check PASS; also PASS under ``--release``
     - +34.9 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 857 (ECO router, spacing rule of the clock nets only; sign-off DRC PASS)
     - 31,689
     - :doc:`closure-fourth`
   * - closing run of the power-on fix
     - pcl_lane
     - b69f6af
     - whole sign-off run (recorded), PASS; also PASS under ``--release``
     - +27.9 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0
     - 0
     - 31,246
     - :doc:`closure-power-on`
   * - closing run of the power-on fix
     - pcl_top
     - 368ea57
     - whole sign-off run (recorded), PASS; every project check PASS; also PASS under ``--release``
     - +48.9 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0 (ECO router)
     - not counted
     - :doc:`closure-power-on`

Bench and sign-off runs that decided something:

- :doc:`throughput-after-stall`: the stalls run read 2.005 cycles a header
  until the top got a survivor queue for each lane.
- :doc:`apb-after-reset`: a transfer started in the first cycle after
  ``presetn`` hung.
- :doc:`mutants-first`: the first mutant runs at both levels, and the tests
  that answered their survivors.
- :doc:`pslverr-after-reset`: the four-state reset run found ``apb_pslverr``
  unknown after ``presetn``; the last RTL change before the freeze.
- :doc:`top-clock-tree`: trials of the top's clock tree.
- :doc:`closure-first`: the first attempt at the clean-checkout closing run,
  which found the unconnected clamp-control buffers, the unrepaired slew on
  the routed top and the unknown ``scan_out`` after reset.
- :doc:`closure-second`: the second attempt, in which the lane passed sign-off
  with and without ``--release`` and the top's ECO router stopped on a pin
  without access point.
- :doc:`closure-third`: the third attempt, in which both levels passed
  sign-off from one clean checkout and the top's views missed their
  comparison with flat timing.
- :doc:`top-views-third`: the top's views written again from the third
  attempt's databases, with the clock ports driven and the data inputs at
  their driven slews, passed their comparison with flat timing.
- :doc:`closure-fourth`: the fourth attempt, the first clean-checkout run in
  which both levels and every project check passed, and the release 1.0 runs
  and hand-off from the same checkout.
- :doc:`closure-power-on`: the design with the power-on hold-off and the
  UPF's power states, built again as release 1.1. Both levels passed
  sign-off with and without ``--release`` once the top's ECO rounds routed the
  whole die again.
