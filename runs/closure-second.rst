Closing run, second attempt
===========================

The second attempt started as one ``make signoff THREADS=8 RECORD=--record``
from a clean checkout of commit 8c8501f, with ``build/`` empty, at 02:52 UTC.
It carried the fixes for the misses of the first attempt (design review,
Findings after the second top route, F10 to F13): the ECO's upsizing for slew,
chains that end on a reset flop, buffers moved behind the clamps of lanes 2-3,
and top views with the derates in their input checks. The signoff target now
runs the lane's sign-off beside the top's build.

The lane
--------

The lane was built from synthesis to GDS and views in 50 minutes, and its
figures equal those of the first attempt. The ECO rounds read::

   eco: round 1 extracted, setup 30.6 ps, hold 2.7 ps, 0 slew misses
   eco: round 2 extracted, setup 30.6 ps, hold 10.4 ps, 0 slew misses

Sign-off (``--record``), beside the top's build::

   SIGNOFF PASS pcl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A second run of the lane with ``--release`` (4 jobs, its own output folder)
took 21 minutes, with gate-level simulation, DRC and mutants included::

   PASS  gatesim      22 of 22 items passed, 1069 s
   PASS  mutants      2 of 2 items passed, 1254 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pcl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are setup +27.9 ps and hold +10.4 ps over every mode at SS and
FF, 24,206 cells at synthesis, 28.6 mW at TT on the workload, and an IR drop
of 0.36% on VDD and 0.33% on VSS from the lane's M6 pins. The power check at
SS (``signoff/power_ss/pcl_lane.toml``, run from a checkout of 2c1987f on the
same databases) gives 27.7 mW.

The top
-------

Stitching gives 4,797 flops and 16 lock-up latches in 8 chains, two latches a
chain since each chain now ends on a reset core_clk flop. The clock stage
moved 19 hold buffers from ahead of the clamps of lanes 2-3 to behind them,
and global route one more::

   isolation: 19 buffers moved from the inputs of the clamps of lanes 2 and 3 to their outputs

Global route ended with -3.6 ps of setup, +19.6 ps of hold and no overflow
(-24.1 ps and +11.3 ps in the first attempt), and detailed route with 0
violations. The first ECO round found 57 slew misses on the extracted view,
and the upsizing cleared them::

   eco: round 1 extracted, setup 34.4 ps, hold 0.2 ps, 57 slew misses
   eco: 29 drivers upsized for slew, 0 slew misses left
   eco: round 1, 45 cells resized, 284 nets to route again

The round's rerouting then stopped six minutes into its second optimization
pass, with 892 violations left to mend::

   [ERROR DRT-1231] Pin u_slot_table/g_row\[26\].info\[10\]$_DFF_P_/SI does not have access point

The pin belongs to an untouched flop. The resized cells grew in place beside
it, and the old wires of its own nets blocked the access that the router
looks for. The fix (f165e0e, in the top's ECO script, so that the lane's
stages stay as they are) catches the error, takes the wires off every net of
that cell and routes again, up to four times. Without a pin name in the log
it takes the wires off every signal net and routes them again on their
global route guides.

The run then went on from a clean checkout of f165e0e in the same build
folder. Make's content hashes kept the lane and the top up to detailed
route, and the top's ECO ran again from ``13_route.odb``. The result is
therefore not the clean-checkout run that the closure needs: the build began
at 8c8501f and continued at f165e0e, which differ in the top's ECO script
and in documents only.

In the rerun the first round's router stopped again on the same pin, and the
retry took over::

   eco: u_slot_table/g_row\[26\].info\[10\]$_DFF_P_/SI has no access point, attempt 1: the nets of u_slot_table/g_row\[26\].info\[10\]$_DFF_P_ are routed again

The router then started again from its first pass. Whether that attempt
completes was not known when this record was written. If the pin fails again
with its own nets unrouted, the cause lies in the resized neighbours' pins or
placement, and the retry should take the wires off the nets of the cells
around it as well.

What was not checked
--------------------

- At the time of writing the top's ECO, final stage, GDS and sign-off, and
  every project check of this run had not finished. Their results belong to
  the next record.
- The top's power at SS has not run.
