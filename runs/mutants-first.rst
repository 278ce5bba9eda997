First mutant runs
=================

``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage -j 4``
on the RTL of commit 751bccf:

.. code-block:: text

   pcl_lane  FAIL  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught
   pcl_top   PASS  mutants  (27 of 30, control 18 of 20)

The lane's survivors sat in these cases:

- second-level merge with partly filled blocks
- count-0 words on one side
- level-7 leaves
- list addresses above 63 on field 3
- the seven cycles of ``in_ready`` low after a header, which the top does not
  exercise because dispatch offers the next header only six cycles after the
  last

We added designed tables to the ``mbist`` case for each of these and a direct
lane bench (``pcl_lane_tb``) that holds the lane port rules. After that:

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, before
     - control, after
   * - pcl_lane
     - 25 / 30
     - 28 / 30
     - 15 / 20
     - 16 / 20
   * - pcl_top
     - 27 / 30
     - 29 / 30
     - 18 / 20
     - 18 / 20

Survivors left and why:

- Equivalent by reading (no output can differ): lane ``push_end`` stuck at 1
  (every use is qualified by ``push``), lane second-level ``b_empty`` (an
  empty middle word is always an end word), lane walker ``busy`` stuck at 1
  (extra root reads in empty ring positions), walker ``read_valid`` reset
  value (the word is overwritten before use), top rule-bank ``func_ce`` stuck
  at 1 (read data is used only after a real read).
- Timing only: lane first-level ``b_empty`` and top ``a_same`` stuck at 0
  change when a merge step happens, not what it produces. The documents give
  no cycle-exact merge timing to test.
- Not caught and not shown equivalent: lane first-level ``b_valid`` stuck at 1.
  A reading of the fetchers suggests that field 1 never falls behind field 0
  while field 0's head is valid, but this was not proved, and it stays listed.

These arguments were made by reading the RTL, not by a proof tool.
