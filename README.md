# Molokai-PCL

Molokai-PCL is the multi-match packet classifier of an intrusion-detection
chip. Each packet header walks four decision trees (source prefix, destination
prefix, source port, destination port), and the four candidate rule lists are
intersected. Each candidate is then checked against a rule table of protocol,
TCP-flag and connection-state conditions, and every surviving rule leaves on a
64-bit match link. The block is built in ASAP7 at 1.0 GHz as four identical
lane partitions (`pcl_lane`) under one top level (`pcl_top`), with 34 SRAM
macros. Lanes 2-3 sit on the switched rail VDD_SW.

![pcl_top routed (GDS of release 1.1, 5d76cf2): four lanes in a row over the south strip, rule banks at the east end](runs/pictures/top_routed.png)

## Status

Release 1.1 is commit `5d76cf2` (release notes, *Release 1.1*). One `make
signoff THREADS=8 RECORD=--record` in a clean clone gave SIGNOFF PASS at
`pcl_lane` and at `pcl_top` in all four modes, with every project check
passing, and both levels passed again under `--release` (run record *Closing
run of the power-on fix*). The figures below come from that run.

Release 1.1 mends two faults of release 1.0 (design review, P1 and P2). The
core side of the APB crossing holds off after its reset before it takes a
request (*Molokai-PCL interface*, *Resets*), so that a request raised by the
pclk side from its power-on state is never carried out, and the UPF has supply
states and a power state table. The testbench run `power_on` fails on release
1.0 and passes on release 1.1, also on the final netlists.

## Targets and measured results

Timing is the worst over all four modes at SS and FF with extracted
parasitics and 5% OCV (10% on the SRAMs). SRAM figures rest on the kit's
abstract, typical-only models and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput, four lanes | at most 2.0 cycles a header | 2.000 (testbench run `workload`) | 5d76cf2 |
| throughput, lanes 2-3 isolated | at most 4.0 cycles a header | 4.000 (testbench run `two_lanes`) | 5d76cf2 |
| setup, `pcl_lane` | slack >= 0 | +27.9 ps | 5d76cf2 |
| hold, `pcl_lane` | slack >= 0 | +10.4 ps | 5d76cf2 |
| setup, `pcl_top` | slack >= 0 | +48.9 ps | 5d76cf2 |
| hold, `pcl_top` | slack >= 0 | +9.3 ps | 5d76cf2 |
| slew, `pcl_top` | Liberty's 0.32 ns | no miss (sign-off's electrical check) | 5d76cf2 |
| flat timing, top with four lane netlists | slack >= 0 | +34.8 ps setup, +9.3 ps hold | 5d76cf2 |
| starting utilization | lane 52%, top 54% | 52.0%, 54.0% | 5d76cf2 |
| die outline | from the starting utilization | lane 83.808 x 224.640 um, top 365.904 x 440.640 um | 5d76cf2 |
| channels between lanes | at most 10 um, no cells | 8.64 um | 5d76cf2 |
| SLVT share | at most 28% of instances | 0% | 5d76cf2 |
| static IR drop, lane from its M6 pins | 0.5% at peak | 0.36% on VDD, 0.33% on VSS | 5d76cf2 |
| static IR drop, lane and top together | 2.4% at peak, 3% at 1.25 x peak | VDD 1.41%, VDD_SW 1.37%, VSS 1.40% at peak; 1.77%, 1.71%, 1.75% at 1.25 x peak | 5d76cf2 |
| lane instances | estimate 26,000 | 24,206 at synthesis with scan | 5d76cf2 |
| power on the workload, lane | none | 28.6 mW at TT, 27.7 mW at SS (estimates) | 5d76cf2 |
| power on the workload, block | none | 127.3 mW at TT, 126.2 mW at SS (estimates) | 5d76cf2 |
| isolation, lanes 2-3 at X | no unknown past a clamp | pass, 196 clamp outputs known, every output equal to the shadow top | 5d76cf2 |
| UPF against the netlist | clamps straight at the switched lanes' outputs | pass, 196 clamps, nothing between them and the lanes | 5d76cf2 |
| top views against flat timing | at most 10 ps optimistic | 6.2 ps (match outputs, SS hold); outputs up to 53.1 ps pessimistic | 5d76cf2 |
| MBIST, final netlists | all 34 SRAMs pass, a planted fault is found | pass | 5d76cf2 |
| scan shift, final netlists | every chain flushes, clocks 300 ps apart both ways | pass, 8 chains of 2,683 to 2,688 flops | 5d76cf2 |
| no unknown control output after reset | four-state netlist run | pass at both levels | 5d76cf2 |
| mutants, lane | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 85.0% (17 of 20) | 5d76cf2 |
| coverage, lane | 90% of lines and branches | 100%, 100% | 5d76cf2 |

## What is closed and what is open

Closed:
- Specification, interface note, design review, integration notes and the
  release notes (`doc/`), the reference model, the RTL of both levels and the
  testbench.
- Constraints for all four modes, the UPF with its power states, bump map and
  pin-order tables, and the Tcl flow from synthesis to GDS at both levels, ECO
  rounds included.
- SIGNOFF PASS at `pcl_lane` and `pcl_top` in every mode from one clean
  clone, at `5d76cf2`, with and without `--release`.
- Project checks on that run's netlists, each seen to fail on a deliberately
  broken input: flat timing, IR of both levels together, scan chain tracing,
  scan shift, reset, isolation and MBIST simulations, SLVT share, floorplan
  figures, clock tree, exception endpoints, the UPF check and the comparison
  of the top's views with flat timing.
- The hand-off set of both levels with its generated manifest
  (`runs/release-1.1-manifest.txt` is a copy), and the power check at SS
  (`signoff/power_ss/`).
- The faults P1 and P2 of release 1.0.

Open:
- The known limits in the release notes (SRAM figures as estimates, no
  capture-mode timing or ATPG, the surviving lane mutant 101, the pessimism
  of the top views' outputs, no lock against two `make` runs in one build).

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
