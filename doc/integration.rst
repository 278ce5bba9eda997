Molokai-PCL integration notes
=============================

``pcl_top`` is one hard macro that contains four copies of one hardened lane.
The chip carries two of these blocks, one per traffic direction, and both take
the same views and are integrated the same way.

Views
-----

``make handoff`` collects the views below under ``build/handoff``, one folder
a level, from the routed databases of both levels. A ``MANIFEST`` beside them
lists every file with its hash, the commit and the sign-off report of each
level. The README says which runs they come from and what is signed off.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - view
     - content
   * - ``pcl_top.gds``, ``pcl_lane.gds``
     - layout of both levels. The top's holds the lane's layout in its four
       places.
   * - ``pcl_top.lef``
     - the block's abstract. M1 to M7 are blocked except for a pin strip
       along each edge. The M8 and M9 straps are supply pins, and each bump
       site is a port of class BUMP on its rail.
   * - ``pcl_lane.lef``
     - the lane's abstract, with the M6 bands open
   * - ``pcl_top_SS.lib``, ``pcl_top_TT.lib``, ``pcl_top_FF.lib`` and the
       lane's three
     - timing views, one corner a session. The top's views are written from
       the flat netlists of the top and its lanes with both SPEFs. Their
       clock pins carry the mean arrival at the block's registers as their
       clock tree path, and their input checks include the 5% derates.
   * - ``pcl_top.v``, ``pcl_lane.v``
     - final netlists
   * - ``pcl_top.spef``, ``pcl_lane.spef``
     - parasitics. The kit has one set of extraction rules, so one file
       serves every corner.
   * - ``pcl_top_MODE.sdc``, ``pcl_lane_MODE.sdc``
     - plain constraints for each mode, written from the routed database
   * - ``pcl_top.upf``
     - power intent
   * - ``pcl_top_bumps.csv``, ``pcl_top.pins``, ``pcl_lane.pins``
     - bump map and pin order

Corners and modes
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - corner
     - conditions
     - use
   * - SS
     - 0.63 V, 100 C
     - setup and hold in every mode
   * - FF
     - 0.77 V, 0 C
     - setup and hold in every mode
   * - TT
     - 0.7 V, 25 C
     - power and the clock-pin slew check, not setup or hold

The SRAMs have a single typical view (0.7 V, 25 C), used at every corner with
a 10% derate. Every other cell and net is derated by 5%, early and late.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - mode
     - conditions
   * - ``func``
     - all lanes powered, ``test_mode`` = 0, ``scan_en`` = 0
   * - ``func_iso``
     - lanes 2-3 isolated and unpowered. Their isolation registers are held
       at 1, so nothing from those lanes is timed.
   * - ``shift``
     - scan shift, both clocks at 100 MHz, ``test_mode`` = 1, ``scan_en`` = 1
   * - ``mbist``
     - the MBIST selects held at 1, core_clk at 1.0 GHz

The top's views are written in sta from the flat netlists of the top and its
lanes with both SPEFs, one corner a session. ``write_timing_model`` sets the
SDC's derates aside, so the checks that it writes for the inputs leave out the
5% OCV on the data path and on both clock paths. That is up to 75 ps at SS,
where the mean clock arrival over every register of the block, the lanes
included, is about 520 ps in release 1.1. The SDC also launches inputs from a reference
register, the one nearest the mean arrival, at its latest arrival for setup
and its earliest for hold, about 11 ps either side of the mean at SS. Each
input's setup and hold check is raised by the slack that these two effects
take from the input's worst path in the same session. Output arcs are delays,
and the chip's derates cover them.

The session keeps the SDC's driving cell (BUFx2) on ``core_clk`` and
``pclk``, so the clocks arrive and the reference register is taken as
sign-off times the block. The clock tree path of each clock pin therefore
counts from that driver's input. The data inputs get no driving cell in the
view, since the chip's driver is added where the view is used. Their checks
are scalars, written at the slew that the SDC's driver gives at each port on
the routed top (7 to 181 ps at SS, 78 ps on ``hdr_valid``). A chip driver
that gives a slower edge at a port makes that port's check slightly larger
than the view's.

``make top-views-check`` times the top's views under a wrapper at SS and FF
against flat timing of the whole netlist with its SPEF, for each port group.
The check fails on a missed budget and on a view more than 10 ps optimistic.
With the views of release 1.1 (5d76cf2), the worst row is 6.2 ps optimistic
(``match_outputs`` at SS hold) and the outputs are up to 53.1 ps pessimistic
(``match_outputs`` at SS setup). Part of the remaining difference is the
driver of the wrapper, which sees the pin as a lumped load and took
32.5 ps at ``hdr_valid``, where flat timing with the port net's RC took
38.0 ps (read on the third closing attempt's views, not on release 1.1's).

Outline and pins
----------------

The die is 365.904 x 440.640 um, and the core lies 2.16 um inside it on every
side. The four lanes stand in a row along the north edge, lane 0 at the west,
with 8.64 um channels between them. The top's own logic and the two rule
banks fill the south strip below them, so the lanes' south edge lies 213.84 um
above the die's south edge. The rule banks stand at the east end of the strip,
next to the match pins.

Pins are on three edges. The north edge has none.

.. list-table::
   :header-rows: 1
   :widths: 10 8 50 32

   * - edge
     - layer
     - pins, in order
     - span
   * - west
     - M4
     - ``hdr_valid``, ``hdr_ready``, ``hdr_data[0]`` to ``hdr_data[127]``
       (130), south to north
     - the south strip, from 4.32 um to 209.52 um above the die's south
       edge
   * - east
     - M4
     - ``match_valid``, ``match_ready``, ``match_data[0]`` to
       ``match_data[63]`` (66), south to north
     - as on the west edge
   * - south
     - M5
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``core_rst_n``,
       ``core_clk``, ``pclk``, ``presetn``, the APB inputs and outputs,
       ``scan_out[7:0]`` (107), west to east
     - the whole edge less 4.32 um at each corner

The order is the committed table ``pcl_top.pins``. The flow spreads each
edge's pins evenly over its span, each on the free track nearest its share and
clear of the M5 straps. The exact positions are in the top's abstract.

The block uses M1 to M7 for signals and M8-M9 for its power grid and bumps,
so no chip signal may be routed over it.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - rail
     - voltage
     - feeds
   * - VDD
     - 0.7 V
     - the top and lanes 0-1, always on
   * - VDD_SW
     - 0.7 V
     - lanes 2-3, switched by the board regulator
   * - VSS
     - 0 V
     - everything, one net joined in metal

The bumps land on M9 on a 50 um grid over the whole block. The first site is
at (32.952, 45.320) um from the die's south-west corner, and the grid has 7
columns and 8 rows. Supply and VSS bumps alternate in a checkerboard. Over
lanes 2-3 the supply bumps are VDD_SW, elsewhere VDD. A site whose pad would
lie within 12 um of a switched lane's edge stays empty, because the grids of
the two rails stop short of each other there, so columns 3 and 5 have no bumps
in rows 4 to 7.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - rail
     - bumps
     - sites
   * - VDD
     - 20
     - the supply sites of rows 0-3, over the strip, and of columns 0-2 in
       rows 4-7, over lanes 0-1
   * - VDD_SW
     - 4
     - ``B4_4``, ``B6_4`` over lane 2 and ``B4_6``, ``B6_6`` over lane 3
   * - VSS
     - 24
     - every other site

``pcl_top_bumps.csv`` gives each bump's name, net and centre. Each bump lands
on an M9 strap of its net, and those straps are the block's supply pins.

The IR limit is 3% of 0.7 V at 1.25 times the peak workload power, counted
from the bumps: 2.4% (16.8 mV) at the peak workload, of which 1.9% is the
top's from the bumps to the lane pins and 0.5% the lane's from its pins. The
drop in the package and the board above the bumps is not in it. At the peak
workload the lane and top together drop 1.41% on VDD, 1.37% on VDD_SW and
1.40% on VSS, and the block takes 127.3 mW in the bench's workload run at TT
and 126.2 mW at SS (closing run of release 1.1, 5d76cf2). SRAM power rests on the kit's abstract models and
is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - clock
     - period
     - uncertainty, setup and hold
     - insertion delay at SS
     - insertion delay at FF
   * - ``core_clk``
     - 1.0 ns, 10 ns in scan shift
     - 30 ps, 8 ps
     - 605.4 to 639.8 ps to the top's registers (mean 619.7 ps over every
       sink)
     - 356.4 to 397.9 ps (mean 373.7 ps)
   * - ``pclk``
     - 10 ns
     - 300 ps, 8 ps
     - 419.7 to 435.4 ps (mean 427.1 ps)
     - 257.8 to 276.2 ps (mean 263.8 ps)

The insertion delays come from ``make clock-tree`` on the top's clock-tree
database with placement parasitics (closing run of release 1.1, 5d76cf2). The
lane pins see core_clk at 373.6 to 374.7 ps at SS, and each lane adds 249.4 ps to the lane's
registers (its view's clock tree path).

Both clock pins are on the south edge, and each drives one large buffer beside
it. The clocks are asynchronous. Every crossing inside is a two-flop
synchroniser or held data qualified by one, so the chip needs no relation
between them outside scan shift.

The block was timed with these uncertainties on its propagated clock tree.
They must therefore cover the clock jitter at its pins. Its port budgets count
from the mean clock arrival at its registers, so the chip's tree should reach
the block's clock pin earlier than the neighbours' registers by the insertion
delay above.

Port timing
-----------

The budgets outside the block, counted from the mean clock arrival at the
block's registers:

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - ports
     - outside the block
     - the neighbour assumed
   * - ``hdr_valid``, ``hdr_data`` in, ``hdr_ready`` out
     - 450 ps
     - the flow tracker, adjacent on the west edge
   * - ``match_valid``, ``match_data`` out, ``match_ready`` in
     - 550 ps
     - the consumer, across the die on the east edge
   * - ``apb_*``
     - 4 ns of the 10 ns pclk period, in and out
     - the APB requester
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - 50% of the shift period from core_clk in shift, 40% otherwise
     - the tester
   * - ``scan_out``
     - 50% of the shift period from core_clk in shift, 40% otherwise
     - the tester
   * - ``core_rst_n``, ``presetn``
     - asynchronous. Inside, each reaches only its synchroniser within one
       period of its clock.
     - the chip's reset controller

Every input is timed as driven by a BUFx2_ASAP7_75t_R, and every output with
a 4 fF load. The minimum delay outside is 0 on every port. An input must
therefore hold until the clock edge reaches the block's registers, and an
output can change as soon as it does.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum
     - notes
   * - ``core_rst_n``
     - 16 core_clk cycles
     - asserted low, synchronised inside. Port values during and after reset
       are given in the Molokai-PCL interface note, Resets.
   * - ``presetn``
     - 4 pclk cycles
     - asserted low, synchronised inside. Port values during and after reset
       are given in the Molokai-PCL interface note, Resets.
   * - ``LANE_RESET`` bit
     - 16 core_clk cycles, and the rail ramp on power-up
     - held by software, one bit a lane

Both resets act synchronously inside, so both clocks must run while they are
asserted. The two resets may be asserted and released in any order, except at
power-on, where ``presetn`` must be asserted before ``core_rst_n`` is released
because the pclk side runs from its power-on state until ``presetn`` acts. An APB
access to a core register that arrives while ``core_rst_n`` is low waits with
``apb_pready`` low and is done after the reset. The interface note gives the
outcome of a reset of one domain in each phase of an access.

Bring-up
--------

After ``core_rst_n`` every lane is disabled, lanes 2-3 are in reset and
isolated, and no table is loaded. VDD_SW may therefore stay off from power-on
until software brings lanes 2-3 up. Software then:

1. brings lanes 2-3 up as in the power-up sequence of the Molokai-PCL
   interface note (Lane power-down and power-up), if they are to run (lanes
   0-1 are already out of reset);
2. loads the rule banks and the lane tables of all running lanes, using the
   lane mask to write one table to every lane at once;
3. sets ``LANE_ENABLE``.

Lanes 2-3 power-down and power-up
---------------------------------

The board regulator may switch VDD_SW off when traffic stays under half rate.
Every output of ``u_lane2`` and ``u_lane3`` then passes a clamp in the top, on
VDD, whose enable comes from the always-on ``LANE_ISOLATE`` register.
Power-down:

1. clear the lanes' ``LANE_ENABLE`` bits;
2. wait until ``LANE_STATUS`` shows the lanes idle;
3. set their ``LANE_ISOLATE`` bits;
4. set their ``LANE_RESET`` bits;
5. switch VDD_SW off.

Power-up:

1. switch VDD_SW on;
2. keep ``LANE_RESET`` set until the rail has settled, and for at least 16
   core_clk cycles;
3. clear ``LANE_ISOLATE``;
4. clear ``LANE_RESET``;
5. load the lane tables again;
6. set ``LANE_ENABLE``.

The admission rules refuse
isolation or reset of a busy lane and a table access to a lane in reset or
isolation. Clearing a bit is always accepted, and the block cannot see the
rail, so software must not clear ``LANE_ISOLATE`` before VDD_SW has settled.
``pcl_top.upf`` describes the same arrangement, with the clamps as existing
isolation cells at the parent:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - UPF object
     - covers
     - supply or clamp
   * - ``PD_TOP``
     - the top and lanes 0-1
     - VDD, VSS
   * - ``PD_LANE_SW``
     - ``u_lane2``, ``u_lane3``
     - VDD_SW, VSS
   * - ``iso_lane2``, ``iso_lane3``
     - every output of the lane but ``lane_idle``
     - 0 while ``lane_isolate[2]`` or ``[3]`` is high, cells on VDD
   * - ``iso_lane2_idle``, ``iso_lane3_idle``
     - ``lane_idle``
     - 1 while the same signal is high, cells on VDD
   * - port states
     - ``VDD``, ``VDD_SW``, ``VSS``
     - ``VDD`` ``ON`` (0.7 V), ``VDD_SW`` ``ON`` (0.7 V) and ``OFF``,
       ``VSS`` ``GND`` (0 V)
   * - ``pcl_top_pst``, state ``ALL_ON``
     - both domains on
     - ``VDD`` ``ON``, ``VDD_SW`` ``ON``, ``VSS`` ``GND``
   * - ``pcl_top_pst``, state ``LANES_SW_OFF``
     - ``PD_LANE_SW`` off, ``PD_TOP`` on
     - ``VDD`` ``ON``, ``VDD_SW`` ``OFF``, ``VSS`` ``GND``

The clamps are in the netlist, so a chip tool must not insert isolation cells
for these strategies. The UPF has no power switch, because the board switches
VDD_SW, and no level shifters, because both rails are at 0.7 V.

``make upf-check`` compares the UPF with the top's final database. It checks
that:

- each supply pin is on its domain's net
- each output of lanes 2-3 drives only a clamp on VDD that gives the clamp
  value while its isolation signal is high
- each clamp enable comes from its lane's isolation register with
  ``test_mode`` at 0
- the power state table has a state with both domains on and one with
  ``PD_LANE_SW`` off while ``PD_TOP`` is on, and VDD, which feeds the clamps,
  is on in every state

``test_mode`` opens every clamp whatever the isolation bits, so both rails
must be on in scan test.

MBIST
-----

MBIST is run over APB. A write of bit i of ``BIST_START`` starts the March C-
test of lane i's eight SRAMs, and bit 4 starts the test of both rule banks.
``BIST_STATUS`` shows each unit running, done and failed, and done and failed
hold until the unit's next start or a core reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - accepted only when
   * - lane i
     - the lane is out of reset and isolation, disabled, idle and not under
       MBIST
   * - rule banks
     - every lane is disabled and idle, no header is in flight and the top
       MBIST is not running

MBIST runs at 1.0 GHz on core_clk, and the length of each test is given in
the Molokai-PCL interface note, MBIST. Lanes 2-3 need VDD_SW on and the
power-up sequence done first. The test overwrites every word of the tables it
tests, so they must be loaded again afterwards.

Scan
----

The block has eight chains. Chain k enters at ``scan_in[k]``, runs through
chain k of lanes 0, 1, 2 and 3 in that order, then through the top's own
core_clk flops, a lock-up latch (``scan_lockup_k``), the top's pclk flops, a
second lock-up latch (``scan_lockup_tail_k``) and one core_clk flop with a
reset, and leaves at ``scan_out[k]``. The last flop of every chain is reset, so
``scan_out`` is known after reset. Within each level the flops are ordered
by place, in vertical strips, one a chain. The two stages of a synchroniser
stay together, first stage ahead, so no chain ends on a first stage. The
stitch stage of each level writes the order of every chain to
``scan_chains.txt`` beside its databases. That file is not in the hand-off
set.

In the third closing attempt (d5d3728) each chain holds 521 or 522 flops in
each lane and 599 to 602 in the top, 2,683 to 2,688 flops in all, and two
lock-up latches. The tail flop is one of the top's own core_clk flops, so the
tail adds a latch to each chain but no flop to the block.

Shift:

- Hold ``test_mode`` at 1, which opens the clamps of lanes 2-3, and power
  both rails.
- ``scan_en`` at 1 selects the scan input of every flop and opens every clock
  gate.
- Both clocks come from the tester at 100 MHz. Each lock-up latch is clocked
  like the flop before it and is open only while that clock is low, so a skew
  of up to half a shift period between the two clock pins loses no bit. The scan shift simulation runs every chain with the clocks aligned
  and with core_clk 300 ps early and late against pclk.
- ``scan_in`` and ``scan_out`` count from core_clk, since every chain starts
  and ends on a core_clk flop.

Not checked
-----------

- No capture mode is timed or simulated. Only shift is, so at-speed and
  slow capture patterns rest on the functional modes alone.
- No ATPG was run, and no test protocol is written.
- The block's IR drop is static and counted from ideal bumps. Dynamic drop,
  the package and the VDD_SW ramp and inrush were not analysed.
- No simulation switches VDD_SW. The isolation simulation drives every output
  of lanes 2-3 to X with isolation set, while lanes 0-1 carry traffic.
- The sign-off command does not judge the UPF or which supply a cell is on.
  ``make upf-check`` covers that on the final database, and no UPF-aware
  simulator or low-power checker was run.
- The top's abstract has not been placed and routed in a chip.
