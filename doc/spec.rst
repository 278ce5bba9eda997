Molokai-PCL specification
=========================

Molokai-PCL is the multi-match packet classifier of the intrusion-detection
chip. It accepts one packet header every two cycles on a 128-bit link. A rule
matches when it appears in the rule lists found for the source prefix,
destination prefix, source port and destination port. Rules whose protocol,
TCP-flag or connection-state condition fails are dropped, and each surviving
rule is sent on a 64-bit match link. The chip carries two copies, one per
traffic direction.

The block is built in ASAP7 at 1.0 GHz as four identical lane partitions
(``pcl_lane``, instances ``u_lane0`` to ``u_lane3``) under one top level
(``pcl_top``), about 118,000 instances and 34 SRAM macros. Lanes 2-3 sit on the
switched rail VDD_SW, everything else on VDD. The ports, registers, table
formats, ordering rules and reset outcomes are given in the Molokai-PCL
interface note, and are not repeated here.

Data flow
---------

A header enters on the west edge, is dispatched to one enabled lane, walks four
decision trees there, and the candidate rule IDs of the four leaves are
intersected in the lane. The candidates return to the top, are checked against
the rule banks, and the survivors leave on the east edge.

.. code-block:: text

   hdr_* -> ingress -> dispatch --in_*--> lane: 4 walkers -> 4 fetchers
                          |                     -> 3 intersection units
                     slot table                 -> output FIFO
                          |                          |
   match_* <- output <- rule check <- bank queues <- result registers (clamps)

Top
~~~

- **Ingress.** A two-entry skid buffer registers ``hdr_*``. ``hdr_ready``
  comes from a flop.
- **Dispatch.** Round-robin over the lanes that are enabled, ready and have a
  free slot. The slot table (4 lanes x 8 slots) keeps each header's tag,
  protocol, TCP flags and flow state, and the lane gets only the four keys and
  the slot number. ``in_valid``, ``in_key`` and ``in_slot`` are registered for
  each lane, and the next header must already wait in that register when the
  lane's ``in_ready`` rises. A lane therefore counts as ready six cycles after
  it took a header, once it has taken one since it left reset or isolation.
  Waiting for ``in_ready`` instead would cost a cycle a header (9 cycles a
  lane, 2.25 a header for the block).
- **Result registers.** One registered stage at each lane's south pins takes
  the lane's candidate and empty strobe. For lanes 2-3 it sits behind the
  clamps.
- **Bank queues and arbiters.** Each lane's candidates are queued separately
  for each bank, four deep. The bank is selected by ``id[0]``, and consecutive
  IDs alternate between the banks. One round-robin arbiter per bank takes one
  candidate a cycle from the four lane queues of that bank. Two candidates in
  different banks are therefore checked in the same cycle.
- **Rule check.** Both 2048x39 banks are read every cycle, each through a
  separate pipeline of equal length. When either bank stalls (an APB access has
  taken it for a cycle), both pipelines and both arbiters stall together. The
  verdicts of each lane are put back in candidate order before the survivor
  hold. The hold keeps one survivor per lane, so that it can be sent with the
  last flag once the header's last candidate has been checked. A header whose
  last candidate is checked with no survivor held sends nothing and frees its
  slot. An empty strobe frees its slot at once.
- **Output.** Each lane's survivors wait in a four-word queue, and a
  round-robin merge feeds a four-word FIFO that drives the registered
  ``match_*`` outputs. With a queue for each lane, a lane can retire a
  survivor every cycle, and a burst of survivors on one lane does not hold its
  slots (see Latency and slots).
- **APB and table loader.** The register file is in the pclk domain. Table
  accesses and core register accesses cross to core_clk by a four-phase
  request/acknowledge handshake, and are checked on arrival against the
  admission rules. The command, write-data and read-data hold registers of
  the crossing have no reset.
- **Always-on control.** The lane enables, lane resets, isolation enables for
  lanes 2-3 and the MBIST control and status are in core_clk and on VDD.
- **Top MBIST** for both rule banks, and the **isolation clamps** on every
  output of ``u_lane2`` and ``u_lane3``.

Lane
~~~~

- **Field walkers.** Four walkers (source prefix, destination prefix, source
  port, destination port), each with a 256x64 node SRAM. A tree level is a
  fixed loop of two cycles. The node word read from the SRAM is registered, and
  in the next cycle a 32-bit unsigned compare of key and threshold selects the
  child address, which drives the SRAM address pins directly. Because the SRAM
  reads every cycle, a walker interleaves two headers on alternate cycles. A
  walk always takes sixteen cycles, whatever the leaf depth.
- **List fetchers.** A leaf gives a list address and length in words. The
  fetcher streams the list from its 256x64 list SRAM into a small FIFO, K
  IDs of 12 bits to a word.
- **Intersection units.** Two units on the first level (fields 0-1 and 2-3)
  and one on the second. A step compares a block of K IDs from each side in a
  K x K equality array and advances the side whose block ends lower, or both
  sides when the ends are equal. The advance decision (a 12-bit compare of the
  registered block ends and a FIFO pop) completes in one cycle. The matches of
  a step are packed back into K-wide words for the next unit.
- **Output FIFO.** Serialises candidates to one a cycle, with ``res_last`` on a
  header's last. An empty intersection is reported by a one-cycle
  ``res_empty``.
- **Context table** of eight slots, which allows eight headers in flight.
- **Table port** that reads or writes one SRAM word for the top's loader.
- **Lane MBIST** for its eight SRAMs.

Lane details
~~~~~~~~~~~~

- A list word whose count is above K is taken as K.
- In a merge step a word with a count of 0 is popped at once. At the end of a
  list the side waits for the other side's end, and the last step pops both.
  One cycle is left free after each header for the packer's second word. A
  header with two four-word lists therefore takes 8 cycles, and each further
  word adds one. A one-word or empty list takes two.
- List FIFOs and the middle FIFOs between the merge levels hold four words
  behind a registered head. The output FIFO holds four.
- ``in_ready`` does not look at the context table. Because at most one header
  of a slot is in the lane, eight contexts always suffice.
- The lane MBIST drives one engine for all eight SRAMs. Its length is given
  in the Molokai-PCL interface note, MBIST.

Sizing parameter K
~~~~~~~~~~~~~~~~~~

K is the number of IDs in a list word and in a merge step, a parameter of
``pcl_lane`` with accepted values 3 to 5. It is set at the first synthesis to
bring the lane nearest its estimate of 26,000 instances. At K = 3 a four-word
list holds 12 IDs instead of 20.

.. list-table:: Lane cells at the first synthesis (yosys, ASAP7 RVT SS,
   SRAMs as black boxes, before scan, buffering and the clock tree)
   :header-rows: 1

   * - K
     - cells
     - flops
   * - 5
     - 14,486
     - 4,169
   * - 4
     - 12,656
     - 3,652
   * - 3
     - 10,744
     - 3,132

K is 5, the value nearest the estimate. The lane is still about 45% under
26,000 instances. Nothing was added to reach the estimate. The top logic
alone came to about 12,700 cells against its estimate of 14,000, before the
four survivor queues were added.

Throughput
~~~~~~~~~~

Because a walk takes 16 cycles and a walker holds two headers, a lane takes a
header every 8 cycles, and four lanes take one every 2. A first-level unit
merges two four-word lists in at most seven steps and one cycle to finish.
That is eight cycles a header, the same rate as the walkers. Each further list
word costs a step. The second-level unit sees at most four words from each
side at four-word inputs.

At one header every 2 cycles, the match link's one word a cycle keeps up
with two survivors a header. The two bank arbiters take two candidates a cycle
when they fall in different banks. Up to four candidates a header, at most
two in each bank, therefore do not slow the block. The per-lane bank queues
of four keep the arbiters supplied when one lane's next candidate is in the
busy bank, and the rate returns to one header every 2 cycles after a stall of
the match link.

Latency and slots
~~~~~~~~~~~~~~~~~

Each lane has eight slots in the top's slot table and eight contexts. A slot
is held from dispatch until the header's last candidate has been checked. At
one header every 8 cycles, a slot must be freed within 63 cycles of dispatch
(eight slots of 8 cycles, less the cycle that clears it). With four-word
lists in every field and ``res_ready`` high, the lane takes at most 36 cycles
from the edge that takes a header to the edge that takes its first candidate,
and at most 35 for a header with no more than K candidates, at every K from 3
to 5. It needs at most 5 more to send a four-candidate header, and the top
about 10 from the lane's pins to the last verdict. In the bench's workload
run the longest slot life is 57 cycles and the mean 46. An earlier top with a
single survivor register for each lane, which could take a word only every
other cycle, reached 69 cycles when a run of many-match headers fell on one
lane, and that lane then missed its turn.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 16 38

   * - use
     - macro
     - count
     - size (um)
     - access
   * - node tables
     - fakeram_256x64
     - 4 a lane
     - 16.72 x 42.0
     - walker reads every cycle; loader writes while the lane is idle
   * - list tables
     - fakeram_256x64
     - 4 a lane
     - 16.72 x 42.0
     - fetcher reads; loader writes while the lane is idle
   * - rule banks
     - fakeram7_2048x39
     - 2
     - 20.33 x 166.6
     - rule check reads every cycle; loader reads and writes with priority

Every SRAM sits behind a wrapper (``pcl_sram_256x64``, ``pcl_sram_2048x39``)
that holds the MBIST input mux. Because the PDK's SRAM model drives X on
``rd_out`` after a cycle without ``ce_in``, read data is used only with a
registered read-valid. The SRAM Liberty gives 218 ps from clock to output and
50 ps of setup, in a single view that takes the 10% derate. The PDK Verilog
models OR a write into the old word, and our simulations use corrected models
with the same ports.

Macros are placed R0, MX, MY or R180 only. A FinFET macro is not turned by
90 degrees, because its M4 pins and rails would lose access.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - period
     - use
   * - ``core_clk``
     - 1.0 ns
     - everything but the APB side; 10 ns in scan shift
   * - ``pclk``
     - 10 ns
     - APB register file and the pclk side of the crossing

The two clocks are asynchronous. Every crossing is a two-flop synchroniser, or
held data qualified by one. Each is bounded by ``set_max_delay
-ignore_clock_latency`` at one core_clk period, with no clock groups. In scan
shift both clocks come from the tester at 100 MHz. There they are timed as
related clocks, hold included, so that every path through a lock-up latch is
checked.

The crossing of the table loader carries the request and the acknowledge
through synchronisers. The command, write data and read data are held stable
from before the request rises until after the acknowledge is seen, and are
therefore sampled only when stable.

Clock gates (``pcl_clock_gate``, an ICGx1 with its test enable on
``scan_en``) gate the lane's context table and FIFO storage and the top's slot
table and FIFO storage.

Resets
------

All flops except synchroniser stages use synchronous reset, because no ASAP7
scan flop has an asynchronous reset. The raw resets ``core_rst_n`` and
``presetn`` reach only their two-flop synchronisers. Storage that is always
written before it is read (FIFO words, slot table data, hold registers) has no
reset.

Minimum lengths:

- ``core_rst_n``: 16 core_clk cycles. The synchroniser takes two cycles, the
  top's lane reset register and the lane's reset register take one each, and
  control flops need one cycle of reset, five cycles in all. The length is
  set by the pclk side instead. The reset must last over 10 ns so that the
  pclk side sees a whole request cycle of the crossing, and 16 cycles give
  that with margin.
- ``presetn``: 4 pclk cycles. The synchroniser takes two cycles and the APB
  state one. The core side sees the request fall within three core_clk cycles,
  well inside the reset.
- Lane reset (``LANE_RESET``): 16 core_clk cycles, for the same chain as the
  core reset from the lane reset register on. On power-up the board's rail
  ramp is longer and software holds the bit for that time.

After a core reset the core side counts 63 cycles behind the synchroniser
before it takes a request, and so takes none before the 66th rising edge of
core_clk after ``core_rst_n`` rises. By then two kinds of request have fallen:

- the request of an access whose acknowledge the pclk side had already seen,
  which would otherwise be done a second time;
- a request that the pclk side raised from its power-on state, or kept from
  before, while a ``presetn`` that fell before ``core_rst_n`` rose had not
  yet acted. The pclk side clears it at the third pclk edge after ``presetn``
  falls, at most 30 ns after ``core_rst_n`` rises, and the core side sees it
  fall two cycles later.

An access that arrives during a core reset or in the first 66 ns after it
therefore waits for that edge, up to seven pclk cycles more than usual.

What a reset of one domain alone does in each phase of a crossing, and what
two overlapping resets do, is given in the Molokai-PCL interface note, Resets.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - mode
     - case analysis and timing
   * - ``func``
     - all lanes powered. ``scan_en`` = 0, ``test_mode`` = 0.
   * - ``func_iso``
     - lanes 2-3 isolated and unpowered. At the top, the isolation-enable
       registers of lanes 2-3 are held at 1, so the clamps give constants and
       paths from those lanes are not timed. At the lane level this mode uses
       the ``func`` constraints, because lanes 0-1 keep running and an
       unpowered lane is not timed.
   * - ``shift``
     - scan shift at 100 MHz on both clocks, timed as related clocks.
       ``scan_en`` = 1, ``test_mode`` = 1.
   * - ``mbist``
     - the MBIST select of every SRAM wrapper held at 1 by case analysis (the
       lane's ``bist_mode`` port, and the top's MBIST select registers), so
       the macro input muxes are timed on the MBIST side at 1.0 GHz.

Test
----

Each lane has eight scan chains. Top chain k enters chain k of lane 0 at
``scan_in[k]`` and runs through lanes 0 to 3 as the RTL connects them. It then
runs through the flops of the top to ``scan_out[k]``, and the top therefore has
eight chains. Stitching moves no lane scan pin off its RTL net. In
``test_mode`` the clamps are transparent and the isolation enables are ignored,
because every chain passes through lanes 2-3.

The top part of a chain holds flops of both clocks, which come from separate
pins in shift. The core_clk flops come first, to keep the clock unchanged where
the chain leaves lane 3. The pclk flops follow, and the chain ends on one more
core_clk flop (the tail). Most pclk flops are hold registers of the table
crossing, which have no reset. The tail has a synchronous reset and an ungated
clock, which makes ``scan_out`` known after reset. A lock-up latch stands at
each change of clock, clocked like the flop before it. Because the latch is
open only while that clock is low, a skew between the two clock pins of up to
half a shift period does not lose a bit. No chain ends on the first stage of a
synchroniser. The scan shift simulation runs every chain with the clocks
aligned, and with core_clk 300 ps early and 300 ps late against pclk.

Power
-----

VDD feeds the top and lanes 0-1, and VDD_SW feeds lanes 2-3. Both are 0.7 V,
with a common VSS. The lane has one abstract with pins VDD and VSS, and the top
connects the VDD pin of ``u_lane2`` and ``u_lane3`` to VDD_SW. ``pcl_top.upf``
describes the two domains, with the clamps as existing isolation cells at the
parent.

The clamps are plain AND gates (OR for ``lane_idle``) in the top, on every
output of ``u_lane2`` and ``u_lane3``, placed in the top's rows at the lane's
south edge. Their enable comes from the always-on isolation register, so the
outputs of an unpowered lane read as those of an idle lane.

Because the clamp controls are constant in every mode, no timing repair buffers
them. Placement therefore builds a separate buffer tree for ``test_mode`` and
for each isolation enable. It has a buffer beside each lane's clamp controls
(and its ``test_mode`` pin) and a repeater every 100 um back to the driver.
After each repair at placement, the clock stage, global route and the ECO
rounds, any buffer that repair has put between a switched lane's output and its
clamp is moved behind the clamp, so that the clamp input is driven straight
from the lane pin.

Grid:

- The lane has M1/M2 rails and M5/M6 straps, with its supply pins on M6.
- The top has M7 straps over the whole die. M8 and M9 carry power only, and
  bumps land on M9 on a 50 um grid. Over lanes 2-3 the M7 to M9 straps and the
  bumps are VDD_SW and VSS, elsewhere VDD and VSS. The bump map is a committed
  table. Every bump lands on an M9 strap of its net, and those straps, in both
  grids, are the block's supply pins, from which the IR analysis feeds each
  net.

IR budget. The requirement is 3% of 0.7 V at 1.25 times the peak workload
power. Static drop is linear in current, so this is 2.4% (16.8 mV) at the peak
workload. It is shared as 0.5% (3.5 mV) in the lane from its M6 pins and 1.9%
(13.3 mV) at the top from the bumps to the lane pins. The peak workload is the
bench's workload run: all lanes at full rate with four-word lists.

SRAM power. The hand-off requirements (Molokai-PCL partition hand-off, Power)
estimate 1.8 mW for a 256x64 macro and 2.5 mW for a 2048x39 macro. The kit's
Liberty already charges 1.345 pJ on each clock edge, which is 2.69 mW a macro
at 1.0 GHz, and a ``macro_mw`` setting would add to that. We set no
``macro_mw`` and size both grids for the Liberty figure, which is above the
estimates. All SRAM figures rest on the kit's abstract models and are
estimates.

Floorplan
---------

Utilization is counted as the flow counts it at the floorplan: standard cells
and macros over the core area. At the top the four lane blocks count as
macros, because the rule banks (166.6 um tall, not turnable) set the south
strip's height and would leave the strip sparse by any other measure.

.. code-block:: text

    north
    +--------+--+--------+--+--------+--+--------+
    | lane0  |  | lane1  |  | lane2  |  | lane3  |   lanes 2-3 on VDD_SW
    |        |  |        |  |        |  |        |   channels <= 10 um, no cells
    +--------+--+--------+--+--------+--+--------+
    | ingress  dispatch  APB  loader |B0|rule |B1|   south strip
    | slot table         MBIST       |  |check|  |
    +--------------------------------------------+
    headers on the west edge, matches on the east, APB, test and clocks south

Lane
~~~~

As a first estimate, 3,600 um2 of cells and 8 x 702.24 = 5,618 um2 of SRAM at
52% give 17,730 um2, about 80 x 222 um. Four SRAMs stacked with 0.96 um between
them take 170.9 um of the height, and the rest is a south band for the second
merge, the output FIFO and the pins. Two SRAM columns take 33.4 um of the width
and leave a logic column of about 46 um.

- The SRAMs stand in two columns of four along the west and east edges (west
  column MY, east column R0), so their pins face the logic column. The west
  column holds the node and list SRAMs of fields 0-1, the east column those of
  fields 2-3. Each walker sits beside its node SRAM and each fetcher beside its
  list SRAM.
- The first-level intersection units sit in the west and east halves of the
  logic column, and the second level and the output FIFO at the south, next to
  the pins. All lane pins are on the south edge, in the order of the committed
  pin-order table.
- The lane routes M1 to M6 and leaves every third M6 track free, as routing
  blockage bands that its abstract shows open. Because M6 is horizontal, the
  top's east-west buses over the lanes use only these bands.

Top
~~~

As a first estimate, four lanes of 17,760 um2, 6,774 um2 of rule banks and
2,100 um2 of cells at 54% give about 148,000 um2, about 360 x 411 um. Four
lanes of 80 um and three channels of at most 10 um take 350 um of the width.
The south strip is about 185 um, set by the 166.6 um rule banks.

- The rule banks stand at the east end of the strip, bank 0 MY and bank 1 R0,
  facing each other across the rule check, next to the ``match_*`` pins.
  Ingress and dispatch are at the west end, under lanes 0-1.
- Channels between lanes hold no cells, because rows under 14 um beside a
  block get no taps.
- The top routes up to M7. M7 is vertical and carries the top's drops into the
  lanes and the power straps. M8 and M9 carry power only.

Both outlines are reset from the first synthesis with scan by the same
formula, and the pin order of both levels is a committed table that the
floorplan scripts read.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit a69b075. Later RTL changes need a reason from a
report, a review or a failing test. The outlines below follow from the
starting utilization of the frozen RTL's first synthesis with scan. The core
lies 2.16 um inside the die on every side.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - starting utilization
   * - ``pcl_lane``
     - 83.808 x 224.640
     - 79.488 x 220.320
     - 52.0%
   * - ``pcl_top``
     - 365.904 x 440.640
     - 361.584 x 436.320
     - 54.0%, lanes counted as macros

The channels between lanes are 8.64 um.

Timing plan
-----------

Targets at SS (0.63 V, 100 C), and hold also at FF:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - budget
   * - core_clk uncertainty
     - 30 ps setup, 8 ps hold
   * - pclk uncertainty
     - 300 ps setup, 8 ps hold
   * - ``hdr_*`` in, ``hdr_ready`` out
     - 450 ps outside the block
   * - ``match_*`` out, ``match_ready`` in
     - 550 ps outside the block
   * - ``apb_*``
     - 4 ns in and out of the 10 ns period
   * - lane ports
     - 60% of the period (600 ps) outside the lane
   * - derates
     - 5% early and late on cells and nets, 10% on the SRAMs

All port delays count from the mean clock arrival at the registers.

Every lane output comes from a flop, and every lane input goes to a flop
through at most two gates, and 400 ps inside the lane therefore covers the
pin-to-flop wire. The known long paths and their fix in the RTL:

- Walker compare and child select, from the node register through the 32-bit
  compare, child mux and MBIST mux to the SRAM address setup (50 ps), in one
  cycle.
- Merge advance, a 12-bit compare of registered block ends and a FIFO pop, in
  one cycle.
- Lane 2-3 outputs through the clamps into the rule check, which are
  registered at the lane's south pins before arbitration.

SLVT is at most 28% of instances. The flow starts with RVT and LVT, and SLVT
is allowed only in repair.

Timing exceptions
~~~~~~~~~~~~~~~~~

The lane's SDC has case analysis only. The top's SDC adds a bound on each raw
reset and on the crossings between core_clk and pclk, each with a hold check
removed. Neither SDC has a multicycle path, a disabled arc or a clock group.

The table gives each exception with the reason written beside it in the SDC,
and the number of endpoints that it covers in each mode. A path exception
covers every endpoint of a path that its ``-from``, ``-through`` and ``-to``
select once all path exceptions are removed, at the check that it changes
(setup for ``set_max_delay``, hold for ``set_false_path -hold``). A case value
covers every endpoint that the held pin reaches once it is released. A dash
means that the command is not executed in that mode. At the lane, func_iso
reads the func constraints.

The figures come from ``make exception-endpoints`` on the final databases of
the third closing attempt (d5d3728), read with their SPEF at the slow corner.
The same target prints these rows again from a later run.

.. list-table::
   :header-rows: 1
   :widths: 36 40 6 6 6 6

   * - exception
     - reason
     - func
     - func_iso
     - shift
     - mbist
   * - ``set_case_analysis 1 [get_ports scan_en]`` (pcl_lane.sdc:31)
     - Scan shift: every flop takes SI and every clock gate is open.
     - --
     - --
     - 4205
     - --
   * - ``set_case_analysis 1 [get_ports test_mode]`` (pcl_lane.sdc:33)
     - Scan shift: test mode is held for the whole test.
     - --
     - --
     - 0
     - --
   * - ``set_case_analysis 0 [get_ports scan_en]`` (pcl_lane.sdc:36)
     - Functional and MBIST modes: scan shift is off.
     - 4205
     - 4205
     - --
     - 4205
   * - ``set_case_analysis 0 [get_ports test_mode]`` (pcl_lane.sdc:38)
     - Functional and MBIST modes: test mode is off.
     - 0
     - 0
     - --
     - 0
   * - ``set_case_analysis 1 [get_ports bist_mode]`` (pcl_lane.sdc:42)
     - MBIST: the SRAM input muxes are held on the MBIST side, so that its paths are the ones timed.
     - --
     - --
     - --
     - 1
   * - ``set_case_analysis 1 [get_ports scan_en]`` (pcl_top.sdc:33)
     - Scan shift: every flop takes SI and every clock gate is open.
     - --
     - --
     - 4932
     - --
   * - ``set_case_analysis 1 [get_ports test_mode]`` (pcl_top.sdc:35)
     - Scan shift: test mode is held for the whole test, which also opens the clamps.
     - --
     - --
     - 71
     - --
   * - ``set_case_analysis 0 [get_ports scan_en]`` (pcl_top.sdc:38)
     - Functional and MBIST modes: scan shift is off.
     - 4932
     - 4932
     - --
     - 4932
   * - ``set_case_analysis 0 [get_ports test_mode]`` (pcl_top.sdc:40)
     - Functional and MBIST modes: test mode is off.
     - 142
     - 140
     - --
     - 142
   * - ``set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}] $pin`` (pcl_top.sdc:62)
     - Lanes 2-3 isolated: their isolation enables hold the clamps closed, so nothing from the unpowered lanes is timed.
     - --
     - 192
     - --
     - --
   * - ``set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}] $pin`` (pcl_top.sdc:69)
     - MBIST: the MBIST selects of every lane and of the rule banks are held at 1, so that the SRAM input muxes are timed on the MBIST side.
     - --
     - --
     - --
     - 166
   * - ``set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]`` (pcl_top.sdc:124)
     - core_rst_n and presetn reach only their reset synchronisers. Each is bounded by its clock's period and has no hold check, because it is asynchronous to that clock.
     - 1
     - 1
     - 1
     - 1
   * - ``set_false_path -hold -from [get_ports core_rst_n]`` (pcl_top.sdc:126)
     - core_rst_n is asynchronous to core_clk: its synchroniser takes any arrival, so hold is not checked.
     - 1
     - 1
     - 1
     - 1
   * - ``set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]`` (pcl_top.sdc:127)
     - core_rst_n and presetn reach only their reset synchronisers. Each is bounded by its clock's period and has no hold check, because it is asynchronous to that clock.
     - 1
     - 1
     - 1
     - 1
   * - ``set_false_path -hold -from [get_ports presetn]`` (pcl_top.sdc:129)
     - presetn is asynchronous to pclk: its synchroniser takes any arrival, so hold is not checked.
     - 1
     - 1
     - 1
     - 1
   * - ``set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks core_clk]`` (pcl_top.sdc:137)
     - Every path between core_clk and pclk is a two-flop synchroniser or held data qualified by one. Each is bounded by the core period, so that held data settles before its qualifier arrives. In shift both clocks come from the tester at the same period and the chains cross between them through lock-up latches, so there the two are timed as related clocks, hold included.
     - 98
     - 98
     - --
     - 98
   * - ``set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks pclk]`` (pcl_top.sdc:138)
     - Every path between core_clk and pclk is a two-flop synchroniser or held data qualified by one. Each is bounded by the core period, so that held data settles before its qualifier arrives. In shift both clocks come from the tester at the same period and the chains cross between them through lock-up latches, so there the two are timed as related clocks, hold included.
     - 107
     - 107
     - --
     - 107
   * - ``set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]`` (pcl_top.sdc:140)
     - The clocks are asynchronous, so hold between them has no meaning; the bound above stays.
     - 98
     - 98
     - --
     - 98
   * - ``set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]`` (pcl_top.sdc:142)
     - The clocks are asynchronous, so hold between them has no meaning; the bound above stays.
     - 107
     - 107
     - --
     - 107
   * - ``set_false_path -hold -from [get_clocks pclk] \`` (pcl_top.sdc:147)
     - Scan shift: scan_en selects SI at every flop, so a crossing's D pin captures nothing, while the kit's scan flops keep an unconditional hold check on D. Only those D pins lose the hold check between the clocks; SI pins and the lock-up latches keep it.
     - --
     - --
     - 1
     - --
   * - ``set_false_path -hold -from [get_clocks core_clk] \`` (pcl_top.sdc:150)
     - Scan shift: as above, for crossings into pclk flops.
     - --
     - --
     - 1
     - --

The check sorts every endpoint that a path exception covers into one of these
classes:

- reset synchroniser input: ``core_rst_n`` or ``presetn`` at ``stage1`` of
  ``u_core_reset`` or ``u_apb_reset``.
- synchroniser input: the other clock at ``stage1`` of a ``pcl_sync``
  (``u_req_sync``, ``u_ack_sync``).
- held data: the other clock at a register or clock gate enable that a path
  from ``stage2`` of a synchroniser of its own clock also reaches, directly or
  through the enable of the register's clock gate. These are the 89
  ``copy_*`` bits of the table loader, and ``prdata_q``, ``tbl_rdata_q``,
  ``pslverr_q`` and the enable of ``u_rdata_gate`` (98 endpoints) on the APB
  side.
- idle scan input: the SI pin of a flop whose scan enable is held at 0, so the
  flop takes D. These are the sixteen chain joins between the clocks, two
  on each chain.

In func, func_iso and mbist every covered endpoint is in one of these classes,
so each covered path is a reset synchroniser input or a crossing between the
two clocks. The check fails on any other endpoint, and on an exception command
that it cannot parse.

In shift the crossing bounds are left out (see Clocks). Only the two hold
exceptions on D pins of crossing registers apply, because those pins capture
nothing in shift.

The lane's ``set_case_analysis`` on ``test_mode`` covers no endpoint, because
the lane does not read that input.
