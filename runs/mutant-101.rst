Lane mutant 101: first-level b_valid stuck at 1
===============================================

The lane's mutant run leaves this survivor:

.. code-block:: text

   101,control,survived,,"rtl/lane/pcl_intersect.v:62: u_intersect01.b_valid stuck at 1 in 'a_valid && b_valid', in the logic of u_intersect01.step"

With the mutant, ``u_intersect01`` can step while field 0's head is valid and
field 1's is not. Field 1's FIFO ignores a pop without a head, but the step
would use field 1's stale head word, pop field 0 and push wrong matches. The
mutant is therefore caught by any input that reaches the condition

   ``a_valid && room && !step_end && !b_valid``

and is equivalent if no input does. Whether it can be reached depends only on
the fetchers of fields 0 and 1 and the unit itself. The RTL was not changed.

Reading
-------

Both fields get a header's commands at the same walk end, each fetcher keeps
one command queued behind the list it streams, and every list gives at least
one word, with an end word. The end words of a header leave both sides in the
same step. We worked the slowest case by hand, with field 1 behind on commands
and one-word or empty lists, which its fetcher turns out at one list every two
cycles. Field 1's next word then reaches its head in the second cycle after
the step that ended the header, which is the first cycle in which the unit may
step again. The margin is therefore zero cycles, and the cycle left free after
each header is what covers it.

What was run
------------

The property was checked by SymbiYosys on a harness
(``tests/formal/intersect01_order.sby``) with fetchers 0 and 1 and
``u_intersect01`` as in the lane, and these inputs free:

- the list SRAM read data of both fields, in every cycle
- the command address and length at each take, up to 15 words
- the walk end that makes a header's commands visible to both fields
- the middle FIFO's ``room``, and the reset after the first two edges
- the head order flops ``a_below`` and ``a_same``, cut to free inputs, so
  that any pop choice is allowed

One assumption is made, that the walk pointer never laps a fetch pointer (16
commands outstanding). In the lane at most eight headers are in flight, and
a header leaves only after both fields have taken its command. ``scan_en`` is
held at 0, as in every functional mode. The ICG cell is replaced by a latch
and AND model that ``formalff -declockgate`` turns into clock enables.

Results at commit 199a1e6, working tree with the harness added:

.. list-table::
   :header-rows: 1

   * - run
     - engine
     - result
   * - property, BMC depth 20 cycles
     - abc bmc3
     - PASS in 10 s
   * - harness check, assertion that both heads are valid with only field
       0 at its end
     - abc bmc3
     - FAIL at step 9, which shows that the harness reaches merge steps
   * - property without ``!step_end``, BMC depth 20
     - abc bmc3
     - PASS
   * - property, unbounded, ID compare kept
     - abc pdr
     - no result after 6 minutes, stopped
   * - property, unbounded, head order cut
     - abc pdr
     - stopped by a 15-minute time-out at frame 16
   * - property, BMC, ID compare kept
     - smtbmc yices
     - PASS to 21 cycles, the 22nd not done in 13 minutes

.. code-block:: text

   SBY [order_bmc] summary: engine_0 (abc bmc3) returned PASS
   SBY [order_bmc] DONE (PASS, rc=0)

No input sequence of up to 20 cycles after reset reaches the condition, even
without the ``!step_end`` term. The BMC runs slow down steeply past 20 cycles,
because the two FIFOs' word counts must be related, which SAT handles badly.

Result
------

The mutant is neither killed nor proved equivalent.

- No test was added. The bounded search found no input that makes field 1
  late, and there is therefore no trace from which to build a lane bench
  case.
- No proof. An unbounded proof needs an invariant that ties the headers held
  in field 0's pipeline (command queue, fetch, FIFO, head) to those in field
  1's, or an engine that finds it. Neither PDR run finished.
- The miter of the original and the mutated unit, its make target and the
  spoiled case (``b_valid`` stuck at 0) were not written. They need the
  invariant above to pass k-induction.
- The sign-off mutant run was not repeated, because no bench changed. The
  survivor stays listed.
