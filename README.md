# Molokai-PCL

Molokai-PCL is the multi-match packet classifier of an intrusion-detection
chip. Each packet header walks four decision trees (source prefix, destination
prefix, source port, destination port), and the four candidate rule lists are
intersected. Each candidate is then checked against a rule table of protocol,
TCP-flag and connection-state conditions, and every surviving rule leaves on a
64-bit match link. The block is built in ASAP7 at 1.0 GHz as four identical
lane partitions (`pcl_lane`) under one top level (`pcl_top`), with 34 SRAM
macros. Lanes 2-3 sit on the switched rail VDD_SW.

![pcl_top routed (GDS of the first closing attempt, ce4fd41): four lanes in a row over the south strip, rule banks at the east end](runs/pictures/top_routed.png)

## Status

The block is not signed off. `pcl_lane` gives SIGNOFF PASS, also under
`--release`, from a clean checkout of `8c8501f` with an empty build folder
(run record *Closing run, second attempt*). In that run the top's first ECO
round stopped in the router (DRT-1231) after the slew fix had upsized 29
drivers. The router now retries (`f165e0e`), and the run goes on from the top's
ECO in the same build folder, so it is no longer a run from one clean
checkout. The top's figures below are still those of the first closing attempt
(`ce4fd41`, run record *Closing run, first attempt*), where the top failed
sign-off on slew alone. The RTL is frozen at `a69b075`.

## Targets and measured results

Timing is the worst over all four modes at SS and FF with extracted
parasitics and 5% OCV (10% on the SRAMs). SRAM figures rest on the kit's
abstract, typical-only models and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput, four lanes | at most 2.0 cycles a header | 2.000 (testbench run `workload`) | 8c8501f |
| throughput, lanes 2-3 isolated | at most 4.0 cycles a header | 4.000 (testbench run `two_lanes`) | 8c8501f |
| setup, `pcl_lane` | slack >= 0 | +27.9 ps | 8c8501f |
| hold, `pcl_lane` | slack >= 0 | +10.4 ps | 8c8501f |
| setup, `pcl_top` | slack >= 0 | +12.1 ps | ce4fd41 |
| hold, `pcl_top` | slack >= 0 | +5.7 ps | ce4fd41 |
| slew, `pcl_top` | Liberty's 0.32 ns | 0.364 ns on 25 pins; the ECO's upsizing left 0 misses on the extracted view at 8c8501f, not yet signed off | ce4fd41 |
| flat timing, top with four lane netlists | slack >= 0 | +19.4 ps setup, +4.8 ps hold | ce4fd41 |
| starting utilization | lane 52%, top 54% | 52.0%, 54.0% | ce4fd41 |
| die outline | from the starting utilization | lane 83.808 x 224.640 um, top 365.904 x 440.640 um | ce4fd41 |
| channels between lanes | at most 10 um, no cells | 8.64 um | ce4fd41 |
| SLVT share | at most 28% of instances | 0% | ce4fd41 |
| static IR drop, lane from its M6 pins | 0.5% at peak | 0.36% on VDD, 0.33% on VSS | 8c8501f |
| static IR drop, lane and top together | 2.4% at peak, 3% at 1.25 x peak | VDD 1.41%, VDD_SW 1.37%, VSS 1.40% at peak; 1.77%, 1.71%, 1.75% at 1.25 x peak | ce4fd41 |
| lane instances | estimate 26,000 | 24,206 at synthesis with scan | 8c8501f |
| power on the workload, lane | none | 28.6 mW at TT, 27.7 mW at SS (estimates) | 8c8501f |
| power on the workload, block | none | 128.2 mW at TT (estimate); SS not run | ce4fd41 |
| isolation, lanes 2-3 at X | no unknown past a clamp | every clamp output known; `scan_out` was unknown after reset, fixed in stitching (`1e5b65b`) and passing on that placement, not yet on a final netlist | ce4fd41 |
| UPF against the netlist | clamps straight at the switched lanes' outputs | 23 buffers before the clamps at ce4fd41; moved behind the clamps since `4f2ec74` (20 moved at 8c8501f) | ce4fd41 |
| top views against flat timing | at most 10 ps optimistic | 9.3 ps on the views of `da09b98` written from the ce4fd41 databases | ce4fd41 |
| MBIST, final netlists | all 34 SRAMs pass, a planted fault is found | pass | ce4fd41 |
| scan shift, final netlists | every chain flushes, clocks 300 ps apart both ways | pass, 8 chains of 2,683 to 2,688 flops | ce4fd41 |
| no unknown control output after reset | four-state netlist run | pass at both levels | ce4fd41 |
| mutants, lane | 85% of 30, 70% of 20 in control | 93.3%, 80.0% | 8c8501f |
| coverage, lane | 90% of lines and branches | 100%, 100% | 8c8501f |

## What is closed and what is open

Closed:
- Specification, interface note, design review and integration notes
  (`doc/`), the reference model, the RTL of both levels and the testbench.
- Constraints for all four modes, the UPF, bump map and pin-order tables, and
  the Tcl flow from synthesis to GDS at both levels, ECO rounds included.
- `pcl_lane`: SIGNOFF PASS in every mode, and under `--release`, with its
  abstract and Liberty for SS, TT and FF.
- Project checks, each seen to fail on a deliberately broken input: scan
  chain tracing, scan shift, reset, isolation and MBIST simulations, flat
  timing, SLVT share, IR of both levels together, floorplan figures, clock
  tree, exception endpoints, UPF check and the top's views.
- The top's abstract and Liberty, `make handoff` with a generated manifest,
  and the power check at SS (`signoff/power_ss/`).

Open:
- No clean-checkout `make signoff` has given SIGNOFF PASS at the top. The
  fixes for the first attempt's misses (slew, chain ends, clamp boundary, top
  views) are committed and were each shown on copies of that run's
  databases, but none has been through a whole run yet.
- Release 1.0 (`signoff run --release` at both levels and `make handoff`
  from the release run) is not done, and the block's power at SS has not run.

## Using it

Tools: the machine image's `yosys`, `openroad`, `sta`, `iverilog`,
`verilator`, `klayout` and its Python module, and the `signoff` command, which
is the project's sign-off and must be installed. The ASAP7 platform is read in
place from `$FLOW_HOME/platforms/asap7`.

Test command (what CI runs):

    make ci

Main targets:

    make signoff THREADS=8        # both levels from a clean checkout, sign-off at each, project checks
    make lane-final top-final     # each level from synthesis to its routed database
    make lane-abstract            # LEF and Liberty of the lane, one session a corner
    make top-abstract             # LEF and Liberty of the whole block, one session a corner
    make own-checks               # the project checks on the final netlists and sign-off runs
    make own-checks-fail          # each project check on its broken inputs
    make handoff                  # GDS, LEF, Liberty, netlists, SPEF, SDC, UPF, bump map, pin order

| folder | contents |
|---|---|
| `rtl/` | lane, top and shared wrappers |
| `tb/` | testbench, corrected SRAM models, netlist benches |
| `model/` | reference model and case generator |
| `tests/cases/` | generated cases and the broken inputs of the project checks |
| `constraints/` | SDC by level and mode, UPF |
| `flow/` | the Tcl flow |
| `scripts/` | project checks and small tools |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records, pictures |
| `build/` | build output, which may be a link to a cache folder |
