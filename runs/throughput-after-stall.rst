Throughput after a match_ready stall
====================================

The bench run ``stalls`` holds ``match_ready`` low for 2,000 cycles behind a
backlog, then measures the header rate over the next 400 headers. At commit
c872f2d it failed:

.. code-block:: text

   FIGURE cycles_per_header_after_stall 2.005
   ERROR at 29012.5 ns (core cycle 29012): 2.005 cycles a header after a long
   match_ready stall, 2.0 expected

Diagnosis
---------

The accepted headers came in rounds of 8 cycles (gaps 5, 1, 1, 1) except one
round of 10 at cycle 28568, where dispatch skipped lane 2 because all eight of
its slots were in use. A probe of slot lifetimes (dispatch to the slot's
release) showed lane 2 at 67 cycles for one header, against the 63 that eight
slots allow at one header every 8 cycles. Of those 67 cycles, 14 were spent
waiting for the survivor register of the lane in the retire stage. That
register was refilled only in the cycle after it emptied, and a lane could
therefore send a word at most every second cycle. A run of headers with four to
six candidates on one lane then held its slots. The lane itself was not the
cause (37 to 40 cycles to the first candidate), and the bank arbiters added at
most 7.

Fix
---

The survivor register became a four-word queue for each lane, with room
judged from its registered count to keep the output merge out of the retire
decision. Two alternatives were tried and dropped: refilling in the same cycle
(longest life 64 in the workload run) and a two-word queue (62, one cycle
inside the budget).

.. list-table::
   :header-rows: 1

   * - slot life, cycles (mean / max)
     - before
     - after
   * - stalls window, lane 2
     - 49.6 / 67
     - 45.8 / 52
   * - workload run, worst lane
     - 47.6 / 69
     - 45.6 / 57
   * - ``cycles_per_header_after_stall``
     - 2.005
     - 2.000

The workload run had also exceeded the slot budget before the fix, and passed
only because its measured window missed the slip. The added queues cost about
375 generic cells a lane in a quick synthesis of the retire stage alone. Their
timing was read only at placement (commit 751bccf onwards).
