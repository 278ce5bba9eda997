Release notes
=============

Each release is one commit of this repository and the hand-off set that
``make handoff`` collects from one build of it. The block is the multi-match
packet classifier ``pcl_top`` with four ``pcl_lane`` partitions, in ASAP7 at
1.0 GHz. The chip carries two copies of it.

Release 1.1
-----------

Release 1.1 is commit 5d76cf2. It mends the two faults found in release 1.0
(design review, P1 and P2).

Changes
~~~~~~~

- The core side of the APB crossing takes no request before the 66th
  core_clk edge after ``core_rst_n`` rises (7d1c0ca). A request that the pclk
  side raises from its power-on state is then cleared before it can be
  carried out, for any ``presetn`` asserted before ``core_rst_n`` is
  released. The integration notes require that order at power-on.
- The UPF has supply port states and a power state table with ``ALL_ON`` and
  ``LANES_SW_OFF`` (df9de22).
- The testbench has the run ``power_on``, which fails on release 1.0's RTL
  and passes on this one.
- The interface note and the specification give the hold-off, the outcome of
  overlapping resets, the pclk wait state after ``presetn``, the MBIST edges,
  the throughput conditions and the reset values by clock edge (ee560b1,
  7d1c0ca).
- Each ECO round of the top routes the whole die again on the round's guides
  (368ea57). The incremental router had kept 857 spacing violations of the
  clock nets and stopped on pins without an access point.

Build and runs
~~~~~~~~~~~~~~

Every result below comes from one build in a clean clone with an empty build
folder, on 8 threads (run record *Closing run of the power-on fix*). The
build started from 23a75eb and the clone was brought forward to 5d76cf2 while
it ran. make's content hashes redo a stage whose inputs change, so each stage
read the files of 5d76cf2. The lane's stages read the same files in every
one of these commits, the top's stages started from df9de22, and the top's
ECO stage and everything after it ran from 368ea57 on.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - step
     - verdict
   * - ``make signoff THREADS=8 RECORD=--record``
     - SIGNOFF PASS at ``pcl_lane`` (28 passed) and ``pcl_top`` (29 passed),
       every project check PASS, no error
   * - ``signoff run signoff/pcl_lane.toml --release --out
       build/signoff/release/pcl_lane``
     - SIGNOFF PASS, 29 passed (run from b69f6af, whose files for the lane
       and its bench equal 5d76cf2's)
   * - ``signoff run signoff/pcl_top.toml --release --out
       build/signoff/release/pcl_top``
     - SIGNOFF PASS, 30 passed (gate-level simulation with ``power_on``,
       mutants and DRC of the whole die included)
   * - ``make handoff LANE_RUN=build/signoff/release/pcl_lane
       TOP_RUN=build/signoff/release/pcl_top``
     - PASS, 26 files in the manifest

``signoff/pending`` is empty at this commit.

Hand-off set
~~~~~~~~~~~~

The set holds the same views as release 1.0's. Its manifest is kept as
runs/release-1.1-manifest.txt.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - ``pcl_lane``
     - ``pcl_top``
   * - setup, worst over the modes at SS and FF
     - +27.9 ps
     - +48.9 ps
   * - hold, worst over the modes at SS and FF
     - +10.4 ps
     - +9.3 ps
   * - flat timing, top with four lane netlists
     -
     - +34.8 ps setup, +9.3 ps hold
   * - static IR drop at 1.25 times peak, both levels
     -
     - VDD 1.77%, VDD_SW 1.71%, VSS 1.75%
   * - power on the workload, TT and SS (estimates)
     - 28.6 mW, 27.7 mW
     - 127.3 mW, 126.2 mW
   * - top views against flat timing
     -
     - at most 6.2 ps optimistic

Flat setup (+34.8 ps) is below the top's sign-off figure (+48.9 ps) because
its worst path lies inside a lane, from fetcher 1's FIFO read pointer to the
first-level intersection unit's ``a_below`` register. The top's sign-off reads
the lanes through their views and does not time that path. The lane's own
sign-off reads it at the same +34.8 ps, and its worst path there is the
``res_ready`` input (+27.9 ps).

Known limits
~~~~~~~~~~~~

- SRAM timing and power rest on the kit's abstract, typical-only models, so
  the power and IR figures are estimates.
- No capture mode is timed or simulated, no ATPG was run, and VDD_SW is not
  switched in any simulation (integration notes, Not checked).
- The ECO stage does not stop on the detailed router's remaining violations.
  In this build the lane's and the top's routers ended with 0.
- Each ECO round of the top routes the whole die again, which took 1 h 39 min
  on 8 threads of this build's machine.
- The top's Liberty views are up to 53.1 ps pessimistic on the outputs at SS
  setup. Their input checks are written at the slews of the SDC's BUFx2
  driver.
- Lane mutant 101 (first-level ``b_valid`` stuck at 1) survives, as in
  release 1.0 (run record *Lane mutant 101*).
- The Makefile has no lock against two ``make`` runs in one build folder.
- The testbench run ``power_on`` raises a pending request only while
  ``presetn``'s synchroniser has not yet acted. In its cases with ``presetn``
  first, once ``core_rst_n`` falls 8 to 16 ns later, only reset values and
  tables are checked.

Release 1.0
-----------

Release 1.0 of Molokai-PCL is the repository at commit 46b13f1 and the
hand-off set that ``make handoff`` collects from one clean-checkout build of
that commit. The block is the multi-match packet classifier ``pcl_top`` with
four ``pcl_lane`` partitions, in ASAP7 at 1.0 GHz. The chip carries two
copies of it.

Build and runs
~~~~~~~~~~~~~~

Every result below comes from one clean checkout of 46b13f1 with an empty
build folder, on 8 threads (run record *Closing run, fourth attempt*).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - step
     - verdict
   * - ``make signoff THREADS=8 RECORD=--record``
     - SIGNOFF PASS at ``pcl_lane`` (28 passed) and ``pcl_top`` (29 passed),
       every project check PASS, no error
   * - ``signoff run signoff/pcl_lane.toml --release --out
       build/signoff/release/pcl_lane``
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/pcl_top.toml --release --out
       build/signoff/release/pcl_top``
     - SIGNOFF PASS, 30 passed (gate-level simulation, mutants and DRC of
       the whole die included)
   * - ``make handoff LANE_RUN=build/signoff/release/pcl_lane
       TOP_RUN=build/signoff/release/pcl_top``
     - PASS, 26 files in the manifest

``signoff/pending`` is empty at this commit.

Hand-off set
~~~~~~~~~~~~

The manifest names each file with its size and hash, the commit, and the
sign-off report of each level. A copy is kept as runs/release-1.0-manifest.txt.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - files
   * - ``pcl_top``
     - GDS, LEF abstract, Liberty at SS, TT and FF, final netlist, SPEF, SDC
       for ``func``, ``func_iso``, ``shift`` and ``mbist``, UPF, bump map and
       pin order
   * - ``pcl_lane``
     - GDS, LEF abstract, Liberty at SS, TT and FF, final netlist, SPEF, SDC
       for the four modes and pin order

The kit has one set of extraction rules, so one SPEF serves every corner.
The integration notes describe each view and how it is used.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - ``pcl_lane``
     - ``pcl_top``
   * - setup, worst over the modes at SS and FF
     - +27.9 ps
     - +34.9 ps
   * - hold, worst over the modes at SS and FF
     - +10.4 ps
     - +9.4 ps
   * - flat timing, top with four lane netlists
     -
     - +30.8 ps setup, +5.4 ps hold
   * - static IR drop at 1.25 times peak, both levels
     -
     - VDD 1.77%, VDD_SW 1.71%, VSS 1.75%
   * - power on the workload, TT and SS (estimates)
     - 28.6 mW, 27.7 mW
     - 127.2 mW, 126.1 mW
   * - top views against flat timing
     -
     - at most 3.2 ps optimistic

Known limits
~~~~~~~~~~~~

- SRAM timing and power rest on the kit's abstract, typical-only models, so
  the power and IR figures are estimates.
- No capture mode is timed or simulated, no ATPG was run, and VDD_SW is not
  switched in any simulation (integration notes, Not checked).
- The ECO stage of the top does not stop on the detailed router's remaining
  violations. In this build they were 857 cases of the clock nets' spacing
  rule, which the deck does not judge, and sign-off's DRC passed.
- The top's Liberty views are up to 57.0 ps pessimistic on the outputs at SS
  setup. Their input checks are written at the slews of the SDC's BUFx2
  driver.
- Flat hold at the top (+5.4 ps) reads 4 ps below sign-off's figure with the
  lanes' views (+9.4 ps).
- Lane mutant 101 (first-level ``b_valid`` stuck at 1) survives. No input
  of up to 20 cycles after reset tells it apart, and it is neither killed
  nor proved equivalent (run record *Lane mutant 101*). The lane's mutant
  score (93.3%, and 85.0% in control) still passes its limits.
- The Makefile has no lock against two ``make`` runs in one build folder.
- Two faults were found after this release (design review, P1 and P2). With
  ``core_rst_n`` first and ``presetn`` 3 to 16 ns later at power-on, a
  request that the pclk side raises from its power-on state can be carried
  out, which writes a core register or a table word. The UPF has no supply
  states or power state table. Both are fixed in 7d1c0ca and df9de22, whose
  layout and sign-off are not part of this release.
