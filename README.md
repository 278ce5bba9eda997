# Molokai-PCL

Molokai-PCL is the multi-match packet classifier of an intrusion-detection
chip. Each packet header walks four decision trees (source prefix, destination
prefix, source port, destination port), the four candidate rule lists are
intersected, each candidate is checked against a rule table of protocol,
TCP-flag and connection-state conditions, and every surviving rule leaves on a
64-bit match link. It is built in ASAP7 at 1.0 GHz as four identical lane
partitions (`pcl_lane`) under one top level (`pcl_top`), with 34 SRAM macros.
Lanes 2-3 sit on the switched rail VDD_SW.

![pcl_top routed (GDS of the first closing attempt, ce4fd41): four lanes in a row over the south strip, rule banks at the east end](runs/pictures/top_routed.png)

Neither level is signed off from one clean checkout yet. The latest whole
run is the first attempt at the closing run (`runs/closure-first.rst`): the
lane from a clean checkout of `413db36`, the top rebuilt from placement at
`ce4fd41` after a fix found during that run. `pcl_lane` gives SIGNOFF PASS
there (setup +27.9 ps, hold +10.4 ps). **`pcl_top` gives SIGNOFF FAIL**: setup
and hold pass in every mode at SS and FF (+12.1 ps, +5.7 ps),
equivalence, the RTL check, grid, IR, LVS, DRC and power pass, and slew
misses on 25 pins by up to 43.6 ps. Flat timing and IR of both levels together
pass. The ECO fix for that slew (`f502e9f`) and the misses
of the own checks are in `signoff/pending`. The RTL is frozen at commit
`a69b075`.

## Targets and measured results

Figures are from the first closing attempt (`runs/closure-first.rst`): the
lane built at `413db36`, the top at `ce4fd41`, both signed off by hand at
`ce4fd41`, unless marked. Timing is the worst
over all four modes at SS and FF with extracted parasitics and 5% OCV (10% on
the SRAMs). SRAM figures rest on the kit's abstract, typical-only models and
are estimates.

| target | limit | measured |
|---|---|---|
| throughput, four lanes | at most 2.0 cycles a header | 2.000 (bench `workload`) |
| throughput, lanes 2-3 isolated | at most 4.0 cycles a header | 4.000 (bench `two_lanes`) |
| core_clk setup, `pcl_lane` | slack >= 0 | +27.9 ps |
| hold, `pcl_lane` (SS and FF) | slack >= 0 | +10.4 ps |
| core_clk setup, `pcl_top` | slack >= 0 | +12.1 ps |
| hold, `pcl_top` | slack >= 0 | +5.7 ps |
| slew, `pcl_top` | Liberty's 0.32 ns | 0.364 ns on 25 pins (table loader broadcast); fix in the ECO not yet signed off |
| flat timing, top with four lane netlists | slack >= 0 | +19.4 ps setup (func at SS), +4.8 ps hold (func at FF), every mode |
| starting utilization | lane 52%, top 54% | 52.0%, 54.0% |
| die outline | from the starting utilization | lane 83.808 x 224.640 um, top 365.904 x 440.640 um |
| channels between lanes | at most 10 um, no cells | 8.64 um |
| SLVT share | at most 28% of instances | 0% (no SLVT cell; 157,041 instances flat) |
| static IR drop, lane (from its M6 pins) | 0.5% at peak | 0.36% on VDD, 0.33% on VSS |
| static IR drop, lane and top together | 2.4% at peak (3% at 1.25 x peak) | VDD 1.41%, VDD_SW 1.37%, VSS 1.40% at peak (1.77%, 1.71%, 1.75% at 1.25 x peak) |
| lane instances | estimate 26,000 | 24,206 at synthesis with scan; 31,246 routed |
| power, workload at TT | none | lane 28.6 mW, block 128.2 mW (lanes counted at their own run's figure); estimates, SRAM models typical only |
| isolation, lanes 2-3 at X | no unknown past a clamp | fail: `scan_out` unknown after reset, equally in a top with idle lanes 2-3, so not through a clamp (two chains end on a crossing hold register without reset); clamp outputs all known |
| UPF against the netlist | clamps straight at the switched lanes' outputs | fail: 23 hold buffers on VDD between lane outputs and clamps |
| MBIST, final netlists | all 34 SRAMs pass, a planted fault is found | pass: 34 SRAMs; a fault planted in a lane SRAM and in a rule bank is reported |
| scan shift, final netlists | every chain flushes, clocks 300 ps apart both ways | pass: 8 chains of 2,683 to 2,688 flops, core_clk 0, -300 and +300 ps against pclk |
| no unknown control output after reset | four-state netlist run | pass at both levels (it failed on `apb_pslverr` before the RTL fix of `a69b075`) |
| mutants | 85% of 30, 70% of 20 control | lane 93.3%, 80.0% |
| coverage | 90% lines and branches | lane 100%, 100% |

## What is closed and what is open

Closed:
- Specification, interface note, review table and integration notes
  (`doc/`), the reference model, the RTL of both levels and the bench.
- Constraints for all four modes, and the Tcl flow from synthesis through
  scan stitching, clock trees, routing, an ECO round, filler and GDS at both
  levels; the UPF (`constraints/pcl_top.upf`), bump map and pin-order tables,
  all read by the flow.
- `pcl_lane`: SIGNOFF PASS in every mode, with its abstract and Liberty for
  SS, TT and FF, each written in a session of its own.
- Own checks, each seen to fail on a spoiled input: scan chain tracing,
  scan shift, reset, isolation and MBIST simulations, flat timing, SLVT
  share, IR of both levels together, floorplan figures, clock tree report,
  GDS streaming.
- RTL freeze at `a69b075`.

- Closure fixes, each with its row in the review table (Findings after the
  second top route): ECO rounds on extracted parasitics read as sign-off
  reads them, with a 10 ps hold margin, at both levels; buffer trees for the
  clamp controls, with their supply pins connected; top chains through lanes
  0-3 first, so equivalence and the RTL check pass at the top; shift timed
  with the two clocks related; every exception listed with its endpoints;
  VSS summed in the IR check.
- The top's own abstract (LEF with the M8-M9 straps and bump sites as supply
  pins) and Liberty for SS, TT and FF (`make top-abstract`), `make handoff`
  with a generated manifest, and the UPF check (`make upf-check`), each with
  spoiled cases. These ran on copies of the first closing attempt's
  databases, not in a release run.

Open (each miss with its figure is in `signoff/pending`):
- No clean-checkout `make signoff` has passed. The first closing attempt
  (`runs/closure-first.rst`) is a rebuild of the top in a used build folder,
  and its top fails sign-off on slew (25 pins, worst 0.364 ns against
  0.32 ns). The ECO now upsizes those drivers (`f502e9f`), which left no slew
  miss on that route's extracted view; not yet rebuilt and signed off.
- Isolation simulation: `scan_out` is unknown after reset, because two
  chains end on a crossing hold register without reset. Stitching must end
  each chain on a flop with a reset.
- UPF check: hold repair at the top's clock stage puts buffers on VDD
  between switched lane outputs and their clamps (23 in the last run).
- The top's Liberty views are up to 90.2 ps optimistic on its inputs against
  flat timing (`write_timing_model` leaves out the derates), and the top's
  SDC sets its driving cell even for views.
- Release 1.0 (`signoff run --release`, `make handoff` from the release run)
  is not done.

## Using it

Tools: the machine image's `yosys`, `openroad`, `sta`, `iverilog`,
`verilator`, `klayout` and its Python module, and the `signoff` command, which
is the project's sign-off and must be installed. The ASAP7 platform is read in
place from `$FLOW_HOME/platforms/asap7`.

Test command (what CI runs):

    make ci

Main targets:

    make lane-final top-final     # each level from synthesis to its routed database
    make lane-gds top-gds         # GDS of each level
    make lane-abstract            # LEF and Liberty of the lane, one session a corner
    make top-abstract             # LEF and Liberty of the whole block, one session a corner
    make upf-check                # UPF supplies, domains and clamps against the top's database
    make top-views-check          # the top's views against flat timing at SS and FF
    make handoff                  # GDS, LEF, Liberty, netlists, SPEF, SDC, UPF, bump map, pin order
    make signoff                  # every level from a clean checkout, signoff at each, own checks
    make own-checks               # the own checks on the final netlists and sign-off runs
    make own-checks-fail          # each own check on its spoiled inputs
    make ci-flow                  # the lane through scan stitching with its checks

`build/` is where everything is built; it may be a link to a cache folder.

## Layout

- `rtl/` lane, top and shared wrappers; `tb/` the bench, the corrected SRAM
  models and the netlist benches; `model/` the reference model and case
  generator; `tests/cases/` generated cases and every own check's spoiled
  inputs.
- `constraints/` SDC by level and mode and the UPF; `flow/` the Tcl flow;
  `scripts/` own checks and small tools; `signoff/` sign-off configuration,
  locked limits and pending list; `runs/` run table, records and pictures.
