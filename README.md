# Molokai-PCL

Molokai-PCL is the multi-match packet classifier of an intrusion-detection
chip. Each packet header walks four decision trees (source prefix, destination
prefix, source port, destination port), the four candidate rule lists are
intersected, each candidate is checked against a rule table of protocol,
TCP-flag and connection-state conditions, and every surviving rule leaves on a
64-bit match link. It is built in ASAP7 at 1.0 GHz as four identical lane
partitions (`pcl_lane`) under one top level (`pcl_top`), with 34 SRAM macros.
Lanes 2-3 sit on the switched rail VDD_SW.

![pcl_top routed: four lanes in a row over the south strip, rule banks at the east end](runs/pictures/top_routed.png)

`pcl_lane` signs off: `signoff run signoff/pcl_lane.toml` gives SIGNOFF PASS
in all four modes (commit `df7e81b`, and again from a clean checkout of
commit `be2a729` by `make signoff`). **`pcl_top` is not signed off.** Its
latest whole sign-off run, on the second top route (flow as at commit
`364e6e4`), meets setup (+31.3 ps), the clock, routing, IR, DRC and LVS
checks and the own flat timing (+24.8 ps setup, +2.7 ps hold), and misses
hold by 9.3 ps on one header input at FF and the slew limit on the clamps' `test_mode` inputs (`runs/top-second-route.rst`). Two tool rows
stand for equivalence and the RTL check. The RTL is frozen at commit
`a69b075`.

## Targets and measured results

Lane figures are from the whole sign-off run of commit `df7e81b`; top figures
from the whole run on the second top route (flow as at `364e6e4`). Flat timing
is from the clean-checkout run of `be2a729` unless marked. Timing is the worst
over all four modes at SS and FF with extracted parasitics and 5% OCV (10% on
the SRAMs). SRAM figures rest on the kit's abstract, typical-only models and
are estimates.

| target | limit | measured |
|---|---|---|
| throughput, four lanes | at most 2.0 cycles a header | 2.000 (bench `workload`) |
| throughput, lanes 2-3 isolated | at most 4.0 cycles a header | 4.000 (bench `two_lanes`) |
| core_clk setup, `pcl_lane` | slack >= 0 | +27.9 ps |
| hold, `pcl_lane` (SS and FF) | slack >= 0 | +2.7 ps |
| core_clk setup, `pcl_top` | slack >= 0 | +31.3 ps (-11.2 ps on the first route) |
| hold, `pcl_top` | slack >= 0 | -9.3 ps at FF, one endpoint (`hdr_data[6]`); +9.1 ps at SS |
| flat timing, top with four lane netlists | slack >= 0 | +24.8 ps setup (func at SS), +2.7 ps hold (FF), every mode; -34.1 ps and -27.2 ps on `be2a729` |
| starting utilization | lane 52%, top 54% | 52.0%, 54.0% |
| die outline | from the starting utilization | lane 83.808 x 224.640 um, top 365.904 x 440.640 um |
| channels between lanes | at most 10 um, no cells | 8.64 um |
| SLVT share | at most 28% of instances | 0% (no SLVT cell; 157,884 instances flat) |
| static IR drop, lane (from its M6 pins) | 0.5% at peak | 0.36% on VDD |
| static IR drop, lane and top together | 2.4% at peak (3% at 1.25 x peak) | VDD 1.41% and VDD_SW 1.37% at peak (1.77%, 1.71% at 1.25 x peak); VSS 1.07% at the top alone (not summed with the lane) |
| lane instances | estimate 26,000 | 24,206 at synthesis with scan; 31,245 routed |
| power, lane, workload at TT | none | 28.6 mW (22.7 mW of it SRAMs) |
| isolation, lanes 2-3 at X | no unknown past a clamp | pass: lanes 0-1 traffic as expected, 196 clamp outputs known, top registers and outputs equal to a top with idle lanes 2-3 |
| MBIST, final netlists | all 34 SRAMs pass, a planted fault is found | pass: 34 SRAMs; a fault planted in a lane SRAM and in a rule bank is reported |
| scan shift, final netlists | every chain flushes, pclk 300 ps early and late | pass: 8 chains of about 2,685 flops, pclk 0, -300 and +300 ps |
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

- `make signoff` from a clean checkout of commit `be2a729`: both levels
  rebuilt from synthesis to GDS, `signoff` at each level (lane PASS, top OPEN
  with the figures below) and the own checks. Of those, flat timing fails as
  listed; SLVT share, IR total, floorplan and chains, clock tree, scan shift,
  reset, isolation and MBIST simulations pass. `make handoff` then collected
  the views of that run under `build/handoff` without rebuilding anything.

Open (each miss with its figure is in `signoff/pending`):
- `pcl_top` hold: -9.3 ps at FF on one header input, whose ingress flop is
  clocked 47 ps after the mean arrival that the input delay counts from.
- `pcl_top` slew: up to 2.30 ns on the clamps' `test_mode` inputs. The flow
  buffers the port, but the buffers that placement's repair put on the net
  beyond are gone in the final database; the cause is not yet found.
- Equivalence and the RTL check see the stitched scan inputs of `u_lane0` as
  changed macro inputs; `[[inserted]]` takes only ports (tried again with
  signoff 1.6d), so the items stay open as tool rows, with the scan shift
  simulation standing in.
- The second top route was built stage by stage with the flow as committed,
  not by `make signoff` from a clean checkout, and its sign-off run is not in
  `runs/signoff.csv`, which still holds the first route's figures.
- The top has no abstract or timing views of its own; the hand-off list asks
  for the lane's.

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
