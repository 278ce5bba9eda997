Top, second route
=================

The second top run was built stage by stage from the frozen RTL on the
signed-off lane, with four changes that the first route's misses called for.

- The lane abstract no longer writes the lane's M5 wire and via landing on
  each pin as obstructions. They touched the pins, so every wire that ended on
  a lane pin broke the M5 end-of-line keep-out against them.
- The top's clock stage balances the tree after it is built
  (:doc:`top-clock-tree`).
- The VSS straps of the switched grids on M9 become VSS pins, as VDD_SW's
  straps already were. VSS over lanes 2-3 had been fed only through the M8
  bridges, which gave the 25.5% drop.
- ``test_mode`` gets a buffer beside its pin. Because the flow's SDC holds it
  at 0, ``buffer_ports`` skipped it, and the port alone drove the clamps of
  both far lanes with 1.42 ns of slew.

Routing
-------

The router's first pass now ends with 36 M5 end-of-line keep-out errors
instead of 2,339, and the route converged without a limit on its passes::

   [INFO DRT-0199]   Number of violations = 5614.
   [INFO DRT-0199]   Number of violations = 468.
   [INFO DRT-0199]   Number of violations = 250.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

It took 46 minutes on 8 threads, against three unfinished passes before.

ECO round
---------

The top's ECO round now extracts the routed database and repairs slew, setup
and hold from those parasitics at SS and FF. Two attempts failed before it
worked:

- With the extraction in the ECO session, the router's first pass met
  448,480 violations, because extraction drops the router's patches from the
  wires that it reads. The extraction now runs in a separate session.
- The ECO session did not set the flow's dont-use list, and nets that repair
  added had no parasitics (EST-0027, wire load models). Repair then put
  HB1xp67 and HB4xp67 delay cells on the header inputs, and the flow's final
  report read -173.6 ps of setup there. The round now sets the dont-use list,
  estimates new nets from placement, and reads the SDC again after the SPEF.

The third attempt found 60 slew misses on 45 nets and 48 hold endpoints,
resized 15 cells, added 15 buffers and 7 hold buffers, and rerouted 184 nets in
five router passes to 0 violations.

.. list-table::
   :header-rows: 1

   * - figure
     - first route (e01c677)
     - second route
   * - global route setup, core_clk at SS (flow)
     - -67.3 ps
     - -4.2 ps
   * - hold buffers after the tree
     - 11,516
     - 9,471
   * - router violations left
     - 2,631
     - 0
   * - setup, extracted, before the ECO round (flow)
     - not measured
     - +32.1 ps
   * - hold, extracted, before the ECO round (flow)
     - not measured
     - -6.0 ps
   * - final report, func at SS and FF (flow)
     - not kept
     - setup +31.3 ps, hold -10.3 ps

The final report's hold miss is on the header inputs at FF
(``hdr_data[6]`` to ``u_ingress/skid_data[6]``). The ingress flops are clocked
47 ps after the mean arrival there, and the minimum delay of the input counts
from the mean. The ECO round, which reads the SDC after the SPEF, saw +10.8 ps
on the same paths, while the final report reads the SDC before the SPEF.

A later reading of this run found a second cause and gives a different ECO
figure (Design review, Findings after the second top route, F1). The ECO
round extracted the database before its rerouting, and the rerouting removed
14 fF of coupling from the input's net. On that reading the ECO round saw a
hold slack of +42.6 ps on ``hdr_data[6]``, against the -9.3 ps of the sign-off
run below. The ECO stage of commit 199a1e6 also puts the hold that a header
input lost to rerouting at about 50 ps, which agrees with +42.6 ps rather than
with +10.8 ps. That commit runs a second ECO round when rerouting leaves a
miss, and has the final report read the SDC after the SPEF.

Whole sign-off run
------------------

``signoff run signoff/pcl_top.toml`` on this database (flow as at commit
364e6e4, not recorded in runs/signoff.csv) ended in SIGNOFF FAIL.
``routing``, ``ir``, ``drc``, ``lvs`` and ``clocks`` failed only because they
now pass while ``signoff/pending`` still listed them as misses. Those rows
have been removed. ``record`` failed because setup moved from the recorded
value of -11.2 ps to +31.3 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first route (e01c677, sign-off)
     - second route (sign-off)
   * - setup, worst over modes and corners
     - -11.2 ps
     - +31.3 ps
   * - hold, worst over modes and corners
     - -27.2 ps (56 endpoints)
     - -9.3 ps at FF (1 endpoint, ``hdr_data[6]``)
   * - clock pin slew at TT
     - 238.6 ps
     - 28.4 ps
   * - port register skew
     - 57.1 ps
     - 24.3 ps
   * - router violations
     - 2,631
     - 0
   * - DRC and LVS
     - 26 markers, 8 shorts
     - pass
   * - IR drop, VSS at the top
     - 25.5%
     - 1.07%
   * - slew, worst
     - 1.42 ns on 64 pins
     - 2.30 ns on 40 pins

The slew misses are the clamps' ``test_mode`` inputs. ``test_mode_input``
stands at the pin, but the buffers that placement's repair put on its net are
gone in the final database. One BUFx2 therefore drives nine loads across the
strip. Because the net is constant in every mode, timing repair leaves it
alone. Placement now builds a buffer tree for it (Design review, Findings after
the second top route, F2).

The project's scan shift, reset, isolation and MBIST simulations pass on this
database's netlists (``make netsim``), and flat timing of the top with the
four lane netlists and their parasitics passes in every mode: +24.8 ps setup
(func at SS) and +2.7 ps hold (FF), against -34.1 ps and -27.2 ps on the
first route. Flat timing leaves out the port budgets, so the header input
that misses hold at sign-off does not show there.
