Molokai-PCL interface
=====================

``pcl_top`` takes packet headers on a 128-bit valid/ready link and returns one
64-bit word for each rule that matches. Software loads its tables and controls
its lanes over a 32-bit APB port. The testbench and the reference model are
written from this note. The block's internal design is in the Molokai-PCL
specification.

All times are in core_clk cycles (1.0 ns) unless they name pclk (10 ns).

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - port
     - dir
     - function
   * - ``core_clk``
     - in
     - 1.0 GHz core clock
   * - ``core_rst_n``
     - in
     - core reset, asserted low, asynchronous to core_clk (see Resets)
   * - ``pclk``
     - in
     - 100 MHz APB clock, asynchronous to core_clk
   * - ``presetn``
     - in
     - APB reset, asserted low, asynchronous to pclk
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data[127:0]``
     - in, out, in
     - header link. A header is taken in a cycle with both valid and ready.
       ``hdr_data`` must be stable while ``hdr_valid`` waits for ready.
       ``hdr_ready`` is driven from a flop.
   * - ``match_valid``, ``match_ready``, ``match_data[63:0]``
     - out, in, out
     - match link, one word per transfer. ``match_valid`` and
       ``match_data`` are driven from flops and hold until the word is taken.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``,
       ``apb_pwdata[31:0]``
     - in
     - APB requester side (AMBA APB protocol, pclk)
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - APB completer side. ``apb_pslverr`` is only meaningful with
       ``apb_pready``.
   * - ``test_mode``
     - in
     - 1 in scan test. Makes the clamps transparent and the isolation enables
       ineffective.
   * - ``scan_en``
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - eight scan chains. Chain k runs through chain k of lanes 0 to 3, then
       through chain k of the top itself, to ``scan_out[k]``.

Header word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - use
   * - 31:0
     - ``src_addr``
     - key of field 0 (source prefix)
   * - 63:32
     - ``dst_addr``
     - key of field 1 (destination prefix)
   * - 79:64
     - ``src_port``
     - key of field 2 (source port)
   * - 95:80
     - ``dst_port``
     - key of field 3 (destination port)
   * - 103:96
     - ``protocol``
     - rule check
   * - 111:104
     - ``tcp_flags``
     - rule check
   * - 113:112
     - ``flow_state``
     - rule check, from the flow tracker: 0 new, 1 established, 2 related,
       3 invalid
   * - 115:114
     - reserved
     - ignored
   * - 127:116
     - ``tag``
     - returned with every match word of the header

Bits 95:0 go to the lane unchanged as ``in_key``.

Match word
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - value
   * - 11:0
     - ``rule_id``
     - the rule that matched
   * - 19:12
     - ``action``
     - the rule entry's action
   * - 31:20
     - ``tag``
     - the header's tag
   * - 32
     - ``last``
     - 1 on the last word of the header
   * - 63:33
     - zero
     -

A header produces one word for every surviving rule, in ascending rule ID, with
``last`` on the last. A header with no surviving rule produces no word.

Classification
--------------

A header matches rule ``r`` when ``r`` is in the rule list found by each of the
four field walks and rule entry ``r`` passes the rule check.

Field walk
~~~~~~~~~~

Each field ``f`` has a binary decision tree in its node table (256 words of
64 bits, root at address 0). The key of field ``f`` is zero-extended to 32 bits.
The walk starts at the root and visits at most eight nodes (levels 0 to 7).

.. list-table:: Node word
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 63
     - ``leaf``
     - 1 for a leaf
   * - 31:0
     - ``threshold``
     - internal node: unsigned compare of the key with the threshold
   * - 39:32
     - ``low_child``
     - internal node: next address when key < threshold
   * - 47:40
     - ``high_child``
     - internal node: next address when key >= threshold
   * - 7:0
     - ``list_addr``
     - leaf: first word of the list in the field's list table
   * - 11:8
     - ``list_words``
     - leaf: length of the list in words, 0 for an empty list

Other bits are ignored. If the node visited at level 7 is not a leaf, the walk
ends with an empty list.

Rule lists
~~~~~~~~~~

A list is ``list_words`` consecutive words of the field's list table (256 words
of 64 bits), starting at ``list_addr``. Addresses wrap modulo 256. Each word
holds up to K rule IDs. K is the lane parameter for IDs per list word (3 to 5),
and its value is given in the Molokai-PCL specification, Sizing parameter K.

.. list-table:: List word
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - 63:60
     - ``count``
     - number of IDs in the word, 0 to K
   * - 12i+11:12i
     - ``id[i]``
     - ID ``i`` of the word, for ``i < count``. Slots at or above ``count``
       are ignored.

The IDs of a list, read word by word and slot by slot, must be strictly
ascending. The result of a list that breaks this rule is not defined. A list
may contain words with a count of 0, which add nothing.

Rule check
~~~~~~~~~~

Rule ``r`` is held in rule bank ``r[0]`` at entry ``r[11:1]`` (39 bits).

.. list-table:: Rule entry
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 7:0
     - ``protocol``
     - required protocol
   * - 8
     - ``protocol_check``
     - 1 to require ``protocol``, 0 for any protocol
   * - 16:9
     - ``flag_mask``
     - TCP flag bits that are checked
   * - 24:17
     - ``flag_value``
     - required values of the checked flag bits
   * - 28:25
     - ``state_allowed``
     - bit ``s`` set allows ``flow_state`` s
   * - 36:29
     - ``action``
     - returned in the match word
   * - 37
     - ``valid``
     - 0 drops every candidate of this rule
   * - 38
     - reserved
     - ignored

A candidate passes when ``valid`` is 1, ``protocol_check`` is 0 or the header's
protocol equals ``protocol``, ``(tcp_flags ^ flag_value) & flag_mask`` is 0,
and ``state_allowed[flow_state]`` is 1. Every other candidate is dropped.

Order
-----

- The words of one header leave in ascending rule ID, and the last carries
  ``last``.
- Headers that were dispatched to the same lane complete in dispatch order.
  Words of headers on different lanes can interleave on the match link, and
  their order is free.
- A header is dispatched to one lane. Dispatch is round-robin over the lanes
  that are enabled, have ``in_ready`` and have a free slot. The lane chosen is
  the first such lane at or after the round-robin pointer, and the pointer then
  moves to the lane after it. The lane that serves a header is not visible at
  the ports.
- The tag is returned as given. The block does not require tags to be unique.

Throughput
----------

A lane accepts a header at most once in eight cycles. While every list fits in
four words, and every header has at most four candidates, no more than two in
each bank, and at most two surviving matches, the block takes a header every
2 cycles with four lanes enabled and every 4 with lanes 0-1 alone. Each list
word beyond four stalls its lane for a cycle. The candidate limit comes from
the two bank arbiters, which check two candidates a cycle. A run of headers
with more than two surviving matches fills the match link's queues and
back-pressures the header link, and the cycles lost are not made up by later
headers with fewer. Candidates that the rule check drops cost no match-link
cycle.

APB registers
-------------

The APB port has no wait states for the registers marked pclk, except a
transfer whose setup phase is in the first pclk cycle after ``presetn`` rises,
which can take one wait state. Accesses to registers marked core, and table
accesses, cross to core_clk and back and complete in 4 to 8 pclk cycles once
the core side takes requests after a core reset (Resets).
``apb_paddr[1:0]`` is ignored. An access to an unmapped address, or a write to a
read-only register, completes at once with ``apb_pslverr``. A write that the
admission rules refuse completes with ``apb_pslverr`` and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 8 12 44

   * - offset
     - register
     - access
     - domain
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - pclk
     - 0x50434C01
     - block identifier and version
   * - 0x004
     - ``TBL_WDATA_LO``
     - RW
     - pclk
     - none
     - table write data, bits 31:0
   * - 0x008
     - ``TBL_WDATA_HI``
     - RW
     - pclk
     - none
     - table write data, bits 63:32 (rule entry: bits 38:32 in 6:0)
   * - 0x00C
     - ``TBL_CMD``
     - RW
     - pclk
     - none
     - A write starts a table access (see below). A read returns the last
       command written.
   * - 0x010
     - ``TBL_RDATA_LO``
     - RO
     - pclk
     - none
     - read data of the last table read that completed, bits 31:0
   * - 0x014
     - ``TBL_RDATA_HI``
     - RO
     - pclk
     - none
     - bits 63:32 of it (rule entry: bits 38:32 in 6:0, the rest 0)
   * - 0x020
     - ``LANE_ENABLE``
     - RW
     - core
     - 0x0
     - [3:0] lane i may receive headers
   * - 0x024
     - ``LANE_RESET``
     - RW
     - core
     - 0xC
     - [3:0] lane i held in reset
   * - 0x028
     - ``LANE_ISOLATE``
     - RW
     - core
     - 0xC
     - [3:2] outputs of lane 2, 3 clamped. Bits 1:0 read 0 and are ignored.
   * - 0x02C
     - ``BIST_START``
     - WO
     - core
     -
     - [3:0] start the MBIST of lane i, [4] start the top MBIST. Reads as 0.
   * - 0x030
     - ``BIST_STATUS``
     - RO
     - core
     - 0x0
     - [3:0] lane MBIST running, [4] top MBIST running, [11:8] lane done,
       [12] top done, [19:16] lane failed, [20] top failed
   * - 0x034
     - ``LANE_STATUS``
     - RO
     - core
     -
     - [3:0] ``lane_idle`` of lane i as the top sees it (1 for an isolated
       lane), [11:8] lane i has a header in flight in the top's slot table,
       [16] no header in flight anywhere and the rule check empty. Headers
       waiting at the ingress do not count.

Other bits read 0 and are ignored on write.

Table access
~~~~~~~~~~~~

A write to ``TBL_CMD`` starts one access of one 64-bit lane table word or one
39-bit rule entry. The APB write completes when the core side has done it, or
at once on arrival at the core side with ``apb_pslverr`` if the admission rules
refuse it. A refused access sends nothing to the lanes or banks and leaves
``TBL_RDATA`` unchanged.

.. list-table:: TBL_CMD
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 11:0
     - ``index``
     - Lane table: word address in 7:0 (11:8 must be 0). Rule banks: the rule
       ID (bank ``index[0]``, entry ``index[11:1]``).
   * - 14:12
     - ``ram``
     - lane table: 0 to 3 node table of field 0 to 3, 4 to 7 list table of
       field 0 to 3
   * - 19:16
     - ``lane_mask``
     - lane table: the lanes that take the access
   * - 20
     - ``rule``
     - 1 for a rule entry, 0 for a lane table
   * - 24
     - ``write``
     - 1 write, 0 read

A lane table write goes to every lane in the mask, which all hold the same
tables. A lane table read returns the word of the lowest lane in the mask.
Write data come from ``TBL_WDATA_HI`` and ``TBL_WDATA_LO``, which keep their
value, so consecutive writes need only the words that change.

Admission rules
~~~~~~~~~~~~~~~

The core side checks each access when it arrives. Clearing a bit of
``LANE_ENABLE``, ``LANE_RESET`` or ``LANE_ISOLATE`` is always accepted. Setting
a bit means writing 1 to a bit that reads 0. A write that leaves a bit
unchanged is not checked for it. "Idle" is ``lane_idle`` as the top sees it,
and "under MBIST" is the lane's running bit. "Isolated" is the lane's
``LANE_ISOLATE`` bit, whatever ``test_mode``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - access
     - refused unless
   * - lane table read or write
     - the mask is not 0, ``index[11:8]`` is 0, and every lane in the mask is
       out of reset, not isolated, disabled, idle and not under MBIST
   * - rule entry read or write
     - the top MBIST is not running
   * - ``LANE_ENABLE`` setting bit i
     - lane i is not under MBIST and the top MBIST is not running
   * - ``LANE_RESET`` setting bit i
     - lane i is disabled, idle and not under MBIST
   * - ``LANE_ISOLATE`` setting bit i
     - lane i is disabled, idle and not under MBIST
   * - ``BIST_START`` bit i (lane)
     - lane i is out of reset, not isolated, disabled, idle and not under
       MBIST
   * - ``BIST_START`` bit 4 (top)
     - every lane is disabled and idle, no header is in flight
       (``LANE_STATUS[16]``), and the top MBIST is not running

A write that sets several bits is accepted only if each of them is.

Rule updates under traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~

A rule entry access may arrive while candidates are being checked. It takes its
bank for one cycle, and both rule-bank pipelines and both arbiters then stall
for that cycle, so that candidates of one lane keep their order. Each candidate
is checked against the entry as it stands when its bank is read. A candidate
read after the write sees the new entry, and one read before it sees the old
entry. Which candidates of a header fall before the write is free.

MBIST
~~~~~

A lane's MBIST runs March C- over its eight SRAMs in parallel, and the top's
over both rule banks. The start sets the running bit and clears done and
failed. At the end the running bit clears, done sets, and failed is 1 if any
read differed. Done and failed hold until the next start of that unit or a core
reset. A lane's ``bist_done`` changes to 1 at the 2,561st rising edge after
the edge that samples ``bist_start``, and the top MBIST takes under 22,000
cycles. MBIST overwrites every word of the tables it tests, and the tables
must therefore be loaded again afterwards.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - minimum
     - effect
   * - ``core_rst_n``
     - 16 core_clk cycles
     - Clears every core_clk register except the table hold registers:
       ingress, dispatch, slot table, rule check, match output, control and
       MBIST status. After it, every lane is disabled, lanes 2-3 are in reset
       and isolated, and lanes 0-1 are out of reset. ``hdr_ready`` and
       ``match_valid`` are 0 at every rising edge of core_clk from the fourth
       after ``core_rst_n`` falls (the synchroniser's delay) to the third
       after it rises. The core side takes no APB request before the 66th
       rising edge of core_clk after ``core_rst_n`` rises, and an access that
       arrives earlier waits for that edge. Table contents are kept.
   * - ``presetn``
     - 4 pclk cycles
     - Clears the APB state and the request of the crossing. ``apb_pready``
       and ``apb_pslverr`` are 0 at every pclk rising edge from the fourth
       after ``presetn`` falls (the synchroniser's delay) until the next
       answer. The hold registers keep their values.
   * - lane reset
     - 16 core_clk cycles
     - ``LANE_RESET[i]`` or a core reset holds lane i in reset. The lane drops
       every header it holds, ``in_ready`` is 0 during the reset and until the
       lane can accept, and ``lane_idle`` is 1 after it. Its tables are kept.

A reset of one domain alone, in each phase of a table or register access:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - phase when the reset arrives
     - outcome
   * - ``core_rst_n`` before the core side has seen the request
     - The access waits, with ``apb_pready`` low, until the reset ends, and is
       then checked and done under the state after reset (lanes 2-3 in reset
       and isolated, all lanes disabled).
   * - ``core_rst_n`` after the core side has done the access, before the
       pclk side has seen the acknowledge
     - The core side does the access again after the reset, under the state
       after reset. A repeated write leaves the same word, and a repeated read
       returns the same word. If the second check refuses the access, it
       completes with ``apb_pslverr``, although the first write has already
       taken effect.
   * - ``core_rst_n`` after the pclk side's synchroniser has seen the
       acknowledge
     - The access completes as done before the reset. A read returns the word
       read, because the read-data hold register has no reset.
   * - ``presetn`` at any phase
     - The APB transfer is abandoned. If the core side has seen the request,
       the access is done once and its effect stands. The first core access
       after ``presetn`` waits until the acknowledge of the abandoned one has
       fallen, at most 4 pclk cycles.

When both resets overlap, with ``presetn`` asserted before ``core_rst_n`` is
released, an access that the core side had not done before ``core_rst_n`` was
asserted is abandoned and never done. One that it had done keeps its effect
and is not done again.

Lane ports
----------

``pcl_lane`` has one abstract for its four places. Every output comes from a
flop, and every input goes to a flop through at most two gates.

.. list-table::
   :header-rows: 1
   :widths: 22 6 72

   * - port
     - dir
     - function
   * - ``core_clk``
     - in
     - core clock
   * - ``lane_rst_n``
     - in
     - lane reset, asserted low, synchronous to core_clk, from a flop in the
       top
   * - ``in_valid``, ``in_ready``
     - in, out
     - Header handshake. A header is taken in a cycle with both. ``in_ready``
       comes from a flop, and is 0 for at least the seven cycles after a
       header is taken.
   * - ``in_key[95:0]``
     - in
     - the four field keys, as header bits 95:0
   * - ``in_slot[2:0]``
     - in
     - The top's slot number for the header, returned with its results. At
       most one header of a slot is in the lane at a time.
   * - ``res_valid``, ``res_ready``
     - out, in
     - candidate handshake, one candidate a transfer
   * - ``res_id[11:0]``, ``res_slot[2:0]``, ``res_last``
     - out
     - candidate rule ID, its header's slot, 1 on the header's last
       candidate. The candidates of a header are given in ascending ID, and
       headers in the order the lane took them.
   * - ``res_empty``, ``res_empty_slot[2:0]``
     - out
     - one-cycle strobe, without handshake, for a header whose intersection
       is empty. It can come in the same cycle as a candidate of another
       header and ahead of earlier headers' candidates.
   * - ``lane_idle``
     - out
     - 1 when the lane holds no header (context table and output FIFO
       empty). It is 0 from the edge after the one that takes a header, and
       1 again within three cycles after the last candidate or empty strobe
       of the last header held.
   * - ``tbl_valid``, ``tbl_write``, ``tbl_ram[2:0]``, ``tbl_addr[7:0]``,
       ``tbl_wdata[63:0]``
     - in
     - table request, a one-cycle pulse on ``tbl_valid``. The top sends it only
       while the lane is out of reset (from the second rising edge at which
       ``lane_rst_n`` is 1), disabled, idle and not under MBIST.
   * - ``tbl_rdata[63:0]``, ``tbl_done``
     - out
     - ``tbl_done`` is a one-cycle pulse 3 to 8 cycles after ``tbl_valid``.
       ``tbl_rdata`` holds the word read from ``tbl_done`` until the next
       request.
   * - ``bist_mode``
     - in
     - 1 gives the lane's eight SRAMs to its MBIST. It rises at least one cycle
       before ``bist_start`` and falls after ``bist_done``.
   * - ``bist_start``
     - in
     - one-cycle pulse that starts the MBIST
   * - ``bist_done``, ``bist_fail``
     - out
     - ``bist_done`` is 0 after reset and after ``bist_start``, and 1 once the
       MBIST has ended. ``bist_fail`` is valid while ``bist_done`` is 1.
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - scan, as at the top

Isolation
---------

Every output of ``u_lane2`` and ``u_lane3`` passes a clamp in the top before it
is used. While the lane's ``LANE_ISOLATE`` bit is 1 and ``test_mode`` is 0, the
clamp gives the value of an idle lane, whatever the lane drives, unknown values
included.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - lane outputs
     - clamped value
   * - ``in_ready``, ``res_valid``, ``res_last``, ``res_empty``, ``tbl_done``,
       ``bist_done``, ``bist_fail``
     - 0
   * - ``res_id``, ``res_slot``, ``res_empty_slot``, ``tbl_rdata``,
       ``scan_out``
     - 0
   * - ``lane_idle``
     - 1

Lane power-down and power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software powers lanes 2-3 down in this order:

1. Clear their ``LANE_ENABLE`` bits.
2. Wait until ``LANE_STATUS`` shows them idle.
3. Set their ``LANE_ISOLATE`` bits.
4. Set their ``LANE_RESET`` bits.
5. Switch VDD_SW off.

It powers them up in this order:

1. Switch VDD_SW on.
2. Keep ``LANE_RESET`` set until the rail has settled, and for at least the
   lane reset minimum (see Resets).
3. Clear ``LANE_ISOLATE``.
4. Clear ``LANE_RESET``.
5. Load the lane tables again.
6. Set ``LANE_ENABLE``.

Out of this order the admission rules refuse the write (isolation or reset of
a busy lane, a table access to a lane in reset or isolation).
