Top views on the third attempt's databases
==========================================

The third closing attempt (run record *Closing run, third attempt*) failed
only one project check: the top's Liberty views were optimistic against flat
timing of the whole netlist on three input groups at SS setup. We traced the
cause on that run's databases, changed the view script (46b13f1), wrote the
three views again from the same databases, and ran ``top-views-check`` on
them. The flat slacks of the comparison are those of the third attempt's
check, since the netlists and SPEF are unchanged.

Cause
-----

The worst header input path in flat timing (``hdr_valid`` to the clock gate
``u_ingress/u_main_gate/u_icg``) read 59.4 ps, and the view 78.5 ps. Two
differences between the session that wrote the view and the flat session
made up the 19.1 ps.

- The view session dropped every driving cell of the SDC, the clock ports'
  as well. The clocks then reached the registers about 12 ps earlier, and
  ``at_mean_arrival`` took a different register as the one nearest the mean
  (``u_lane3/u_intersect01/waiting_ids[42]`` instead of sign-off's
  ``u_lane2/u_fetcher2/u_fifo/g_entry[1].word[50]``). The view's inputs were
  therefore launched about 7 ps earlier, relative to the capture clock, than
  sign-off launches them.
- ``write_timing_model`` writes an input's checks as scalars, at the slew
  that the session gives the port. With no driving cell that slew was zero.
  The SDC's BUFx2 gives 78 ps at ``hdr_valid``, on which the first buffer
  behind the port (``wire13871``) takes 47 ps. Written at 75 ps of input
  slew, the same check came out 18.5 ps larger than at zero.

The third effect is in the tool and stays: in the view session the wrapper's
BUFx2 drives the pin's capacitance as a lumped load and takes 32.5 ps, where
flat timing, with the port net's RC, takes 38.0 ps.

Fix
---

The timing view's session keeps the SDC's driving cell on the two clock ports,
so that the clocks arrive and the reference register is taken as sign-off does
it. The data inputs stay without a driving cell, since the chip's own driver
is added where the view is used, and are set to the slew that the SDC's
driving cell gives at each port, rising and falling, early and late. A short
session (``flow/stages/top_input_slews.tcl``) measures those slews on the
routed top with the lanes' views, before each corner's view is written::

   top_input_slews: 193 data inputs at SS, slews 7.1 to 180.9 ps
   top_abstract: 193 data inputs characterized at their driven slews
   top_abstract: core_clk reference register u_lane2/u_fetcher2/u_fifo/g_entry[1].word[50]$_DFF_P_/CLK at 540.1 to 568.0 ps, mean register arrival 554.2 ps

Result
------

.. list-table::
   :header-rows: 1

   * - view minus flat, ps
     - views of d5d3728
     - views of 46b13f1
   * - header inputs, SS setup
     - +19.1
     - -8.3
   * - match_ready, SS setup
     - +12.5
     - -0.1
   * - APB inputs, SS setup
     - +10.8
     - -1.4
   * - worst optimistic row, any group and corner
     - +19.1
     - +3.2 (APB outputs, SS hold)
   * - worst pessimistic row
     - -54.6 (match outputs, SS setup)
     - -57.0 (match outputs, SS setup)

::

   top_views: PASS table: 24 rows, every budget met and no view optimistic by more than 10.0 ps

Each of the three broken views of ``tests/cases/top_views_*.tcl`` still
fails the check at SS, on the group that it spoils.

What was not checked
--------------------

- This is not the closing run. The views were written from the third
  attempt's databases by hand, outside ``make signoff``, and the TT view is
  compared with nothing.
- The outputs stay up to 57 ps pessimistic at SS setup. Their cause was not
  traced.
