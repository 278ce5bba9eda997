Closing run of the power-on fix
===============================

This is one ``make signoff THREADS=8 RECORD=--record`` of the design with
the fixes for faults P1 and P2 of the design review: the core side's 64-cycle
hold-off after its reset (7d1c0ca) and the UPF's power states (df9de22). It
was started at 10:38 UTC from a clean clone of 23a75eb with ``build/``
empty. The clone was brought forward to df9de22 before the lane's stages
ended and before any top stage had started, and to b69f6af before any
project check had run. The files that the lane's stages read are the same in
all three commits, and the top's stages started from df9de22.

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

The retry reads only the last such pin from the log, so the nets around
``reply_data_q[57]`` were not routed again in its first attempt. The router
was still in that attempt at 17:15 UTC (3,969 violations at 90% of its first
pass, 30 minutes in).

What was not run
----------------

When this record was written the top was in its ECO stage, with too little
time left for the rest of the run. The top's final
database, GDS and views, its sign-off, the project checks on the final
netlists, ``--release`` at the top, the power check at SS of the top and
``make handoff`` had not run. The testbench run ``power_on`` has run on the
RTL only (bench, coverage and mutants in ``make ci``), not yet on the
netlists that gatesim simulates from random starts.
