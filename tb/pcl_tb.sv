`timescale 1ns/1ps

module pcl_tb;

  // SIZES OF THE CASE FILES
  localparam int MAX_HEADERS = 4096;
  localparam int MAX_EXPECT = 16384;
  localparam int MAX_OPS = 4096;
  localparam int MAX_CASE = 1024;
  localparam int MAX_SECTIONS = 512;
  localparam int PARAM_BASE = 16;
  localparam int MAX_ERRORS = 25;

  // APB PROGRAM OPERATIONS
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_WRITE_ERROR = 4'd2;
  localparam logic [3:0] OP_READ = 4'd3;
  localparam logic [3:0] OP_READ_ERROR = 4'd4;
  localparam logic [3:0] OP_POLL = 4'd5;
  localparam logic [3:0] OP_MASK = 4'd6;
  localparam logic [3:0] OP_WAIT = 4'd7;
  localparam logic [3:0] OP_LIMIT = 4'd8;
  localparam logic [3:0] OP_MARK = 4'd9;
  localparam logic [3:0] OP_END = 4'd15;

  // REGISTERS
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_TBL_WDATA_LO = 16'h004;
  localparam logic [15:0] REG_TBL_WDATA_HI = 16'h008;
  localparam logic [15:0] REG_TBL_CMD = 16'h00C;
  localparam logic [15:0] REG_TBL_RDATA_LO = 16'h010;
  localparam logic [15:0] REG_TBL_RDATA_HI = 16'h014;
  localparam logic [15:0] REG_LANE_ENABLE = 16'h020;
  localparam logic [15:0] REG_LANE_RESET = 16'h024;
  localparam logic [15:0] REG_LANE_ISOLATE = 16'h028;
  localparam logic [15:0] REG_BIST_START = 16'h02C;
  localparam logic [15:0] REG_BIST_STATUS = 16'h030;
  localparam logic [15:0] REG_LANE_STATUS = 16'h034;

  // scratch words that no tree or list of any case uses
  localparam logic [7:0] SCRATCH_WORD = 8'h70;
  localparam logic [7:0] SCRATCH_OTHER = 8'h71;
  localparam logic [2:0] SCRATCH_RAM = 3'd7;

  // match_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // CLOCKS AND RESETS
  real core_period = 1.0;
  real drive_delay = 0.2;
  real pclk_phase = 2.3;
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    drive_delay = core_period * 0.2;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // pclk starts at another phase of core_clk for each seed, and rises first
  // at 4 ns in the power-on run
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      pclk_phase = 0.3 + real'(seed % 9) + real'(seed % 7) * 0.1;
    if ($test$plusargs("test=power_on")) begin
      #4.0;
      pclk = 1'b1;
    end else
      #(pclk_phase);
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // DUT
  logic         hdr_valid;
  logic         hdr_ready;
  logic [127:0] hdr_data;
  logic         match_valid;
  logic         match_ready;
  logic [63:0]  match_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  pcl_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .match_valid (match_valid),
    .match_ready (match_ready),
    .match_data  (match_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ERRORS
  int errors = 0;
  longint core_cycle = 0;
  longint pclk_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  function automatic void finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns (core cycle %0d): %s", $realtime, core_cycle, message);
  endfunction

  initial begin
    wait (errors >= MAX_ERRORS);
    $display("too many errors, run stopped");
    finish_bench();
  end

  // CASE FILES
  string test_name;
  string case_dir;
  logic [127:0] header_mem [MAX_HEADERS];
  logic [63:0]  expect_mem [MAX_EXPECT];
  logic [63:0]  program_mem [MAX_OPS];
  logic [31:0]  case_mem [MAX_CASE];
  int header_count;
  int op_count;
  int section_count;
  int group_count;
  int expect_base [MAX_HEADERS];
  int count_a [MAX_HEADERS];
  int count_b [MAX_HEADERS];
  bit has_b [MAX_HEADERS];
  int section_start [MAX_SECTIONS];

  task automatic load_case();
    int position;
    int section;
    $readmemh({case_dir, "/case.hex"}, case_mem);
    header_count = int'(case_mem[0]);
    op_count = int'(case_mem[2]);
    section_count = int'(case_mem[3]);
    group_count = int'(case_mem[4]);
    $readmemh({case_dir, "/headers.hex"}, header_mem, 0, header_count - 1);
    $readmemh({case_dir, "/expect.hex"}, expect_mem, 0, int'(case_mem[1]) - 1);
    $readmemh({case_dir, "/program.hex"}, program_mem, 0, op_count - 1);
    position = 0;
    for (int h = 0; h < header_count; h++) begin
      expect_base[h] = position;
      count_a[h] = int'(expect_mem[position][7:0]);
      count_b[h] = int'(expect_mem[position][15:8]);
      has_b[h] = expect_mem[position][16];
      position += 1 + count_a[h] + (has_b[h] ? count_b[h] : 0);
    end
    if (position != int'(case_mem[1]))
      fail($sformatf("expect.hex holds %0d words, its records %0d", case_mem[1], position));
    section = 0;
    section_start[0] = 0;
    for (int i = 0; i < op_count; i++)
      if (program_mem[i][63:60] == OP_END && section + 1 < MAX_SECTIONS) begin
        section++;
        section_start[section] = i + 1;
      end
    if (section != section_count)
      fail($sformatf("program.hex has %0d sections, case.hex says %0d", section, section_count));
    $display("case %s: %0d headers, %0d APB operations in %0d sections, %0d groups, K = %0d",
             case_dir, header_count, op_count, section_count, group_count, case_mem[5]);
  endtask

  function automatic int param(int index);
    return int'(case_mem[index]);
  endfunction

  function automatic int group_first(int group);
    return group == 0 ? 0 : int'(case_mem[PARAM_BASE + group - 1]);
  endfunction

  function automatic int group_last(int group);
    return int'(case_mem[PARAM_BASE + group]) - 1;
  endfunction

  function automatic int group_delay(int group);
    return int'(case_mem[PARAM_BASE + group_count + group]);
  endfunction

  // SCOREBOARD
  // Words are checked per tag, because the lane that serves a header and so
  // the order between headers is not visible. A header may have a second
  // allowed outcome (b) where the documents leave the outcome free.
  int  tag_header [4096];
  int  tag_got [4096];
  bit  tag_ok_a [4096];
  bit  tag_ok_b [4096];
  bit  tag_done [4096];
  bit  tag_required [4096];
  longint accept_cycle [MAX_HEADERS];
  longint first_word [MAX_HEADERS];
  int  outstanding = 0;
  int  accepted_total = 0;
  int  words_total = 0;
  bit  allow_old = 1'b1;
  longint first_word_cycle = -1;
  int  saw_old = 0;
  int  saw_new = 0;

  task automatic scoreboard_clear();
    for (int t = 0; t < 4096; t++) begin
      tag_header[t] = -1;
      tag_done[t] = 1'b0;
    end
    outstanding = 0;
  endtask

  function automatic logic [63:0] expected_word(int h, bit alternative, int position);
    return expect_mem[expect_base[h] + 1 + (alternative ? count_a[h] : 0) + position];
  endfunction

  task automatic header_accepted(int h);
    int tag;
    tag = int'(header_mem[h][127:116]);
    if (tag_header[tag] >= 0 && !tag_done[tag] && tag_required[tag])
      fail($sformatf("tag %03h sent again while header %0d still waits for words", tag, tag_header[tag]));
    if (tag_header[tag] >= 0 && tag_required[tag] && !tag_done[tag])
      outstanding--;
    tag_header[tag] = h;
    tag_got[tag] = 0;
    tag_done[tag] = 1'b0;
    tag_ok_a[tag] = !has_b[h] || allow_old;
    tag_ok_b[tag] = has_b[h];
    tag_required[tag] = !(tag_ok_a[tag] && count_a[h] == 0) && !(tag_ok_b[tag] && count_b[h] == 0);
    if (tag_required[tag])
      outstanding++;
    accept_cycle[h] = core_cycle;
    first_word[h] = -1;
    accepted_total++;
  endtask

  task automatic take_word(logic [63:0] word);
    int tag;
    int h;
    int position;
    bit ok_a;
    bit ok_b;
    tag = int'(word[31:20]);
    h = tag_header[tag];
    words_total++;
    if (first_word_cycle < 0)
      first_word_cycle = core_cycle;
    if (h < 0 || tag_done[tag]) begin
      fail($sformatf("match word %016h for tag %03h, which has no header waiting", word, tag));
      return;
    end
    position = tag_got[tag];
    if (position == 0)
      first_word[h] = core_cycle;
    ok_a = tag_ok_a[tag] && position < count_a[h] && word === expected_word(h, 1'b0, position);
    ok_b = tag_ok_b[tag] && position < count_b[h] && word === expected_word(h, 1'b1, position);
    if (!ok_a && !ok_b) begin
      if (tag_ok_a[tag] && position < count_a[h])
        fail($sformatf("header %0d tag %03h word %0d: expected %016h, got %016h", h, tag, position,
                       expected_word(h, 1'b0, position), word));
      else if (tag_ok_b[tag] && position < count_b[h])
        fail($sformatf("header %0d tag %03h word %0d: expected %016h (entry after the write), got %016h",
                       h, tag, position, expected_word(h, 1'b1, position), word));
      else
        fail($sformatf("header %0d tag %03h: extra word %016h after %0d expected", h, tag, word, position));
      tag_done[tag] = 1'b1;
      if (tag_required[tag])
        outstanding--;
      return;
    end
    tag_ok_a[tag] = ok_a;
    tag_ok_b[tag] = ok_b;
    tag_got[tag] = position + 1;
    if (word[32]) begin
      if (has_b[h] && ok_a && !ok_b)
        saw_old++;
      if (has_b[h] && ok_b && !ok_a)
        saw_new++;
      tag_done[tag] = 1'b1;
      if (tag_required[tag])
        outstanding--;
    end
  endtask

  task automatic report_missing();
    int shown;
    shown = 0;
    for (int t = 0; t < 4096; t++)
      if (tag_header[t] >= 0 && !tag_done[t] && tag_required[t] && shown < 6) begin
        fail($sformatf("header %0d tag %03h: %0d of %0d words arrived", tag_header[t], t, tag_got[t],
                       tag_ok_a[t] ? count_a[tag_header[t]] : count_b[tag_header[t]]));
        shown++;
      end
  endtask

  // HEADER DRIVER
  int  send_next = 0;
  int  send_end = 0;
  bit  send_gaps = 1'b0;
  bit  hdr_pending = 1'b0;
  int  current_header = -1;

  initial begin
    hdr_valid = 1'b0;
    hdr_data = '0;
    forever begin
      @(posedge core_clk);
      if (hdr_valid === 1'b1 && hdr_ready === 1'b1) begin
        header_accepted(current_header);
        hdr_pending = 1'b0;
      end
      #(drive_delay);
      if (!hdr_pending) begin
        if (send_next < send_end && !(send_gaps && $urandom_range(0, 3) == 0)) begin
          current_header = send_next;
          send_next++;
          hdr_data = header_mem[current_header];
          hdr_valid = 1'b1;
          hdr_pending = 1'b1;
        end else begin
          hdr_valid = 1'b0;
          hdr_data = {$urandom, $urandom, $urandom, $urandom};
        end
      end
    end
  end

  task automatic send_group(int group);
    send_next = group_first(group);
    send_end = group_last(group) + 1;
  endtask

  task automatic wait_sent();
    longint start;
    start = core_cycle;
    while ((send_next < send_end || hdr_pending) && core_cycle - start < 200000)
      @(posedge core_clk);
    if (send_next < send_end || hdr_pending)
      fail($sformatf("headers not taken: %0d of them left", send_end - send_next + int'(hdr_pending)));
  endtask

  task automatic wait_drain();
    longint start;
    start = core_cycle;
    while (outstanding > 0 && core_cycle - start < 20000)
      @(posedge core_clk);
    if (outstanding > 0) begin
      fail($sformatf("%0d headers still miss match words 20000 cycles after the last was sent", outstanding));
      report_missing();
      scoreboard_clear();
    end
    // words that should never come get time to show up
    repeat (150) @(posedge core_clk);
  endtask

  // MATCH LINK
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;

  initial begin
    match_ready = 1'b1;
    forever begin
      @(posedge core_clk);
      #(drive_delay);
      case (ready_mode)
        READY_ALWAYS: match_ready = 1'b1;
        READY_RANDOM: match_ready = $urandom_range(0, 99) < ready_percent;
        default: match_ready = 1'b0;
      endcase
    end
  end

  // PORT CHECKS
  bit     armed = 1'b0;
  int     core_low_edges = 0;
  int     core_high_edges = 1000;
  int     last_core_reset = 0;
  int     preset_low_edges = 0;
  bit     match_held = 1'b0;
  logic [63:0] held_word;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0)
        last_core_reset = core_low_edges;
      core_low_edges = 0;
      core_high_edges++;
    end

    if (core_low_edges >= 4 || (core_high_edges >= 1 && core_high_edges <= 2 && last_core_reset >= 4)) begin
      if (hdr_ready !== 1'b0)
        fail("hdr_ready is not 0 during core reset");
      if (match_valid !== 1'b0)
        fail("match_valid is not 0 during core reset");
    end

    if (armed) begin
      if ($isunknown(hdr_ready))
        fail("hdr_ready is unknown");
      if ($isunknown(match_valid))
        fail("match_valid is unknown");
      if (match_held && core_low_edges == 0 && core_high_edges > 4)
        if (match_valid !== 1'b1 || match_data !== held_word)
          fail($sformatf("match word %016h changed to %b/%016h while match_ready was low",
                         held_word, match_valid, match_data));
      if (match_valid === 1'b1) begin
        if ($isunknown(match_data))
          fail("match_data is unknown while match_valid is 1");
        if (match_data[63:33] !== '0)
          fail($sformatf("match_data bits 63:33 are not zero: %016h", match_data));
        if (match_ready === 1'b1)
          take_word(match_data);
      end
    end
    match_held = match_valid === 1'b1 && match_ready === 1'b0;
    held_word = match_data;
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0)
      preset_low_edges++;
    else
      preset_low_edges = 0;
    if (preset_low_edges >= 4 && apb_pready !== 1'b0)
      fail("apb_pready is not 0 during presetn");
    if (armed) begin
      if ($isunknown(apb_pready))
        fail("apb_pready is unknown");
      if (apb_pready === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && $isunknown(apb_pslverr))
        fail("apb_pslverr is unknown with apb_pready");
    end
  end

  // APB STATE
  realtime apb_free_time = -1.0;
  longint  apb_done_cycle = 0;
  bit      apb_aborted = 1'b0;
  bit      apb_started = 1'b0;
  bit      latency_relaxed = 1'b0;
  bit      after_preset = 1'b0;
  realtime core_release_time = -1000.0;

  // The core side takes no request until 66 cycles after core_rst_n rises
  // (two for the synchroniser, 64 of hold-off), and an access that arrives
  // meanwhile waits for that time on top of its own.
  localparam int HOLDOFF_CYCLES = 66;

  always @(posedge core_rst_n) core_release_time = $realtime;

  // RESET PULSES
  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(drive_delay);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(drive_delay);
    core_rst_n = 1'b1;
    // every header in flight is dropped by the reset
    scoreboard_clear();
  endtask

  task automatic apb_reset_pulse(int cycles);
    @(posedge pclk);
    #(0.5);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(0.5);
    presetn = 1'b1;
    after_preset = 1'b1;
  endtask

  // APB REQUESTER
  function automatic bit crosses(bit write, logic [15:0] address);
    logic [15:0] offset;
    offset = address & 16'hFFFC;
    if (offset == REG_TBL_CMD)
      return write;
    if (offset == REG_BIST_STATUS || offset == REG_LANE_STATUS)
      return !write;
    return offset == REG_LANE_ENABLE || offset == REG_LANE_RESET || offset == REG_LANE_ISOLATE
           || offset == REG_BIST_START;
  endfunction

  // One process drives every transfer, so the long body below exists once.
  int          apb_job = 0;
  int          apb_job_done = 0;
  bit          job_write;
  logic [15:0] job_address;
  logic [31:0] job_data;
  logic [31:0] job_rdata;
  bit          job_slverr;

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit slverr);
    int ticket;
    wait (apb_job_done == apb_job);
    job_write = write;
    job_address = address;
    job_data = data;
    apb_job++;
    ticket = apb_job;
    wait (apb_job_done == ticket);
    rdata = job_rdata;
    slverr = job_slverr;
  endtask

  initial begin
    int cycles;
    int holdoff_wait;
    realtime late;
    bit done;
    forever begin
      wait (apb_job != apb_job_done);
      if ($realtime != apb_free_time) begin
        @(posedge pclk);
        #(1.0);
      end
      apb_aborted = 1'b0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = job_write;
      apb_paddr = job_address;
      apb_pwdata = job_write ? job_data : $urandom;
      apb_started = 1'b1;
      late = core_release_time + real'(HOLDOFF_CYCLES) * core_period - $realtime;
      holdoff_wait = late > 0.0 ? int'($ceil(late / 10.0)) : 0;
      @(posedge pclk);
      #(1.0);
      apb_penable = 1'b1;
      cycles = 1;
      done = 1'b0;
      job_rdata = '0;
      job_slverr = 1'b0;
      while (!done) begin
        @(posedge pclk);
        cycles++;
        if (presetn === 1'b0) begin
          apb_aborted = 1'b1;
          done = 1'b1;
        end else if (apb_pready === 1'b1) begin
          job_rdata = apb_prdata;
          job_slverr = apb_pslverr;
          done = 1'b1;
        end else if (cycles > 400) begin
          // nothing after a hung transfer can be judged
          fail($sformatf("APB %s of 0x%03h hangs: no apb_pready in 400 pclk cycles",
                         job_write ? "write" : "read", job_address));
          finish_bench();
        end
      end
      #(1.0);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 16'($urandom);
      apb_pwdata = $urandom;
      apb_started = 1'b0;
      apb_free_time = $realtime;
      apb_done_cycle = core_cycle;
      if (!apb_aborted && !latency_relaxed) begin
        if (!crosses(job_write, job_address)) begin
          if (cycles != 2)
            fail($sformatf("APB %s of 0x%03h took %0d pclk cycles, expected no wait state",
                           job_write ? "write" : "read", job_address, cycles));
        end else if (after_preset) begin
          if (cycles > 12 + holdoff_wait)
            fail($sformatf("first APB access after presetn took %0d pclk cycles, at most %0d expected", cycles,
                           12 + holdoff_wait));
        end else if (cycles < 4 || cycles > 8 + holdoff_wait) begin
          fail($sformatf("APB %s of 0x%03h took %0d pclk cycles, 4 to %0d expected",
                         job_write ? "write" : "read", job_address, cycles, 8 + holdoff_wait));
        end
      end
      if (!apb_aborted && crosses(job_write, job_address))
        after_preset = 1'b0;
      apb_job_done = apb_job;
    end
  end

  task automatic apb_write(logic [15:0] address, logic [31:0] data, bit refused);
    logic [31:0] rdata;
    bit slverr;
    apb_transfer(1'b1, address, data, rdata, slverr);
    if (!apb_aborted && slverr !== refused)
      fail($sformatf("APB write 0x%03h = %08h: pslverr %b, expected %b", address, data, slverr, refused));
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] rdata);
    bit slverr;
    apb_transfer(1'b0, address, 32'h0, rdata, slverr);
    if (!apb_aborted && slverr !== 1'b0)
      fail($sformatf("APB read 0x%03h: unexpected pslverr", address));
  endtask

  function automatic logic [31:0] command(logic [11:0] index, logic [2:0] ram, logic [3:0] lanes,
                                          bit rule, bit write);
    return {7'b0, write, 3'b0, rule, lanes, 1'b0, ram, index};
  endfunction

  task automatic read_table(logic [2:0] ram, logic [7:0] address, logic [3:0] lanes,
                            output logic [63:0] word, output bit slverr);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] unused;
    apb_transfer(1'b1, REG_TBL_CMD, command({4'b0, address}, ram, lanes, 1'b0, 1'b0), unused, slverr);
    apb_read(REG_TBL_RDATA_LO, low);
    apb_read(REG_TBL_RDATA_HI, high);
    word = {high, low};
  endtask

  task automatic write_hold(logic [63:0] word);
    apb_write(REG_TBL_WDATA_LO, word[31:0], 1'b0);
    apb_write(REG_TBL_WDATA_HI, word[63:32], 1'b0);
  endtask

  // PROGRAM INTERPRETER
  longint timer_mark [4];

  int section_job = -1;
  bit section_busy = 1'b0;

  task automatic run_section(int section);
    wait (!section_busy);
    section_job = section;
    section_busy = 1'b1;
    wait (!section_busy);
  endtask

  initial begin
    int section;
    int index;
    logic [3:0] op;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] rdata;
    bit slverr;
    int polls;
    int limit;
    int limit_timer;
    forever begin
      wait (section_busy);
      section = section_job;
      mask = '1;
      limit = 0;
      limit_timer = 0;
      index = section < section_count ? section_start[section] : op_count;
      if (section >= section_count)
        fail($sformatf("section %0d is not in the case", section));
      while (index < op_count && program_mem[index][63:60] != OP_END) begin
        op = program_mem[index][63:60];
        address = program_mem[index][47:32];
        data = program_mem[index][31:0];
        case (op)
          OP_WRITE, OP_WRITE_ERROR: begin
            apb_transfer(1'b1, address, data, rdata, slverr);
            if (!apb_aborted && slverr !== (op == OP_WRITE_ERROR))
              fail($sformatf("section %0d op %0d: write 0x%03h = %08h gave pslverr %b, expected %b",
                             section, index - section_start[section], address, data, slverr,
                             op == OP_WRITE_ERROR));
          end
          OP_READ, OP_READ_ERROR: begin
            apb_transfer(1'b0, address, 32'h0, rdata, slverr);
            if (!apb_aborted && slverr !== (op == OP_READ_ERROR))
              fail($sformatf("section %0d op %0d: read 0x%03h gave pslverr %b, expected %b",
                             section, index - section_start[section], address, slverr, op == OP_READ_ERROR));
            else if (!apb_aborted && op == OP_READ && ((rdata ^ data) & mask) != 0)
              fail($sformatf("section %0d op %0d: read 0x%03h gave %08h, expected %08h under mask %08h",
                             section, index - section_start[section], address, rdata, data, mask));
          end
          OP_POLL: begin
            polls = 0;
            do begin
              apb_transfer(1'b0, address, 32'h0, rdata, slverr);
              polls++;
            end while (((rdata ^ data) & mask) != 0 && polls < 5000);
            if (((rdata ^ data) & mask) != 0)
              fail($sformatf("section %0d: 0x%03h never reached %08h under mask %08h (last %08h)",
                             section, address, data, mask, rdata));
            else if (limit > 0) begin
              $display("0x%03h reached %08h %0d cycles after mark %0d", address, data,
                       apb_done_cycle - timer_mark[limit_timer], limit_timer);
              if (apb_done_cycle - timer_mark[limit_timer] > longint'(limit))
                fail($sformatf("0x%03h reached %08h after %0d cycles, limit %0d", address, data,
                               apb_done_cycle - timer_mark[limit_timer], limit));
            end
            limit = 0;
          end
          OP_MASK: mask = data;
          OP_WAIT: repeat (data) @(posedge core_clk);
          OP_LIMIT: begin
            limit_timer = int'(data[31:28]);
            limit = int'(data[27:0]);
          end
          OP_MARK: timer_mark[data[1:0]] = apb_done_cycle;
          default: fail($sformatf("unknown operation %0h in program.hex", op));
        endcase
        index++;
      end
      section_busy = 1'b0;
    end
  end

  // THROUGHPUT
  // Dispatch serves the lanes in turn, so the window spans whole rounds:
  // headers come in bursts within a round, and a window cut inside one
  // would count part of a burst.
  function automatic real rate(int first, int last, int lanes);
    last -= (last - first) % lanes;
    if (last <= first)
      return 0.0;
    return real'(accept_cycle[last] - accept_cycle[first]) / real'(last - first);
  endfunction

  function automatic int first_after(int first, int last, longint cycle);
    for (int h = first; h <= last; h++)
      if (accept_cycle[h] >= cycle)
        return h;
    return last;
  endfunction

  // RESET SWEEPS
  // The sweep writes and reads the scratch word of list table 3, so the
  // traffic tables stay as loaded. Lane 2 is in the mask because only it
  // changes its admission across a core reset.
  task automatic power_up_lane2();
    apb_write(REG_LANE_ISOLATE, 32'h0, 1'b0);
    apb_write(REG_LANE_RESET, 32'h0, 1'b0);
  endtask

  task automatic fire_core_reset(int offset, int cycles);
    wait (apb_started);
    repeat (offset) @(posedge core_clk);
    core_reset_pulse(cycles);
  endtask

  task automatic measure_crossing(output int core_cycles);
    logic [31:0] unused;
    bit slverr;
    longint start;
    write_hold(64'h0);
    start = core_cycle;
    apb_transfer(1'b1, REG_TBL_CMD, command({4'b0, SCRATCH_WORD}, SCRATCH_RAM, 4'h5, 1'b0, 1'b1),
                 unused, slverr);
    core_cycles = int'(core_cycle - start);
    if (slverr)
      fail("scratch table write refused before the sweep");
  endtask

  task automatic sweep_core_reset_write(int cycles, int length);
    logic [63:0] value;
    logic [63:0] previous;
    logic [63:0] word;
    logic [31:0] unused;
    bit slverr;
    bit read_error;
    int phase;
    int last_phase;
    int outcome [3];
    previous = 64'h0;
    last_phase = 0;
    outcome = '{0, 0, 0};
    latency_relaxed = 1'b1;
    for (int offset = 0; offset <= length; offset++) begin
      power_up_lane2();
      if (offset > 0) begin
        read_table(SCRATCH_RAM, SCRATCH_WORD, 4'h4, word, read_error);
        if (read_error || word !== previous)
          fail($sformatf("core reset at %0d: lane 2 holds %016h, lane 0 %016h", offset - 1, word, previous));
      end
      value = {16'hC0DE, 16'(offset), 16'h5EED, 16'(cycles)};
      write_hold(value);
      fork
        apb_transfer(1'b1, REG_TBL_CMD, command({4'b0, SCRATCH_WORD}, SCRATCH_RAM, 4'h5, 1'b0, 1'b1),
                     unused, slverr);
        fire_core_reset(offset, cycles);
      join
      read_table(SCRATCH_RAM, SCRATCH_WORD, 4'h1, word, read_error);
      if (read_error)
        fail($sformatf("core reset at %0d: lane 0 read refused after the reset", offset));
      if (word === value)
        phase = slverr ? 1 : 2;
      else if (word === previous && slverr)
        phase = 0;
      else begin
        fail($sformatf("core reset at %0d of a write crossing: pslverr %b and word %016h (old %016h, new %016h)",
                       offset, slverr, word, previous, value));
        phase = last_phase;
      end
      if (phase < last_phase)
        fail($sformatf("core reset at %0d of a write crossing: outcome %0d after outcome %0d at an earlier offset",
                       offset, phase, last_phase));
      outcome[phase]++;
      last_phase = phase;
      if (word === value)
        previous = value;
    end
    latency_relaxed = 1'b0;
    $display("core reset of %0d cycles over a write crossing: %0d refused and not done, %0d refused after doing it, %0d done",
             cycles, outcome[0], outcome[1], outcome[2]);
    if (outcome[0] == 0 || outcome[2] == 0)
      fail("the write sweep did not reach both ends of the crossing");
  endtask

  task automatic sweep_core_reset_read(int cycles, int length);
    logic [63:0] target;
    logic [63:0] other;
    logic [63:0] word;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] unused;
    bit slverr;
    bit read_error;
    int phase;
    int last_phase;
    int outcome [3];
    target = 64'hFACE_0123_4567_89AB ^ 64'(cycles);
    other = 64'h0BAD_F00D_1357_9BDF;
    last_phase = 0;
    outcome = '{0, 0, 0};
    latency_relaxed = 1'b1;
    power_up_lane2();
    write_hold(target);
    apb_write(REG_TBL_CMD, command({4'b0, SCRATCH_WORD}, SCRATCH_RAM, 4'hF, 1'b0, 1'b1), 1'b0);
    write_hold(other);
    apb_write(REG_TBL_CMD, command({4'b0, SCRATCH_OTHER}, SCRATCH_RAM, 4'hF, 1'b0, 1'b1), 1'b0);
    for (int offset = 0; offset <= length; offset++) begin
      power_up_lane2();
      read_table(SCRATCH_RAM, SCRATCH_OTHER, 4'h1, word, read_error);
      if (read_error || word !== other)
        fail($sformatf("scratch read before core reset %0d gave %016h", offset, word));
      fork
        apb_transfer(1'b1, REG_TBL_CMD, command({4'b0, SCRATCH_WORD}, SCRATCH_RAM, 4'h4, 1'b0, 1'b0),
                     unused, slverr);
        fire_core_reset(offset, cycles);
      join
      apb_read(REG_TBL_RDATA_LO, low);
      apb_read(REG_TBL_RDATA_HI, high);
      word = {high, low};
      if (!slverr && word === target)
        phase = 2;
      else if (slverr && word === other)
        phase = 0;
      else if (slverr && word === target)
        phase = 1;
      else begin
        fail($sformatf("core reset at %0d of a read crossing: pslverr %b and word %016h (before %016h, read %016h)",
                       offset, slverr, word, other, target));
        phase = last_phase;
      end
      if (last_phase == 2 && phase != 2)
        fail($sformatf("core reset at %0d of a read crossing: refused after a completed read at an earlier offset",
                       offset));
      outcome[phase]++;
      last_phase = phase;
    end
    latency_relaxed = 1'b0;
    $display("core reset of %0d cycles over a read crossing: %0d refused, %0d refused with the word, %0d returned the word",
             cycles, outcome[0], outcome[1], outcome[2]);
    if (outcome[0] == 0 || outcome[2] == 0)
      fail("the read sweep did not reach both ends of the crossing");
  endtask

  // A rule entry that no header uses takes the writes of the presetn sweeps.
  // Offsets count core cycles from the setup phase of the write, and start
  // before it, so that the sweep also covers a reset the core never sees.
  task automatic sweep_preset(int cycles, int first, int last, int step, bit with_core);
    logic [63:0] value;
    logic [63:0] previous;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] unused;
    logic [11:0] rule;
    bit slverr;
    bit done_once;
    int done_count;
    int tried;
    rule = 12'(param(7));
    previous = 64'h0;
    done_once = 1'b0;
    done_count = 0;
    tried = 0;
    latency_relaxed = with_core;
    write_hold(previous);
    apb_write(REG_TBL_CMD, command(rule, 3'd0, 4'h0, 1'b1, 1'b1), 1'b0);
    for (int offset = first; offset <= last; offset += step) begin
      value = {25'h0, 7'(tried), 32'hA5A50000 | 32'(tried * 97)};
      write_hold(value);
      @(posedge pclk);
      fork
        begin
          if (offset < 0)
            repeat (-offset) @(posedge core_clk);
          apb_transfer(1'b1, REG_TBL_CMD, command(rule, 3'd0, 4'h0, 1'b1, 1'b1), unused, slverr);
        end
        begin
          if (offset >= 0) begin
            wait (apb_started);
            repeat (offset) @(posedge core_clk);
          end
          if (with_core)
            fork
              core_reset_pulse(cycles);
              apb_reset_pulse(4);
            join
          else
            apb_reset_pulse(cycles);
        end
      join
      // the first access after presetn, in its first pclk cycle
      apb_transfer(1'b1, REG_TBL_CMD, command(rule, 3'd0, 4'h0, 1'b1, 1'b0), unused, slverr);
      if (slverr)
        fail($sformatf("rule read after presetn at %0d refused", offset));
      apb_read(REG_TBL_RDATA_LO, low);
      apb_read(REG_TBL_RDATA_HI, high);
      if ({high, low} === value) begin
        done_once = offset >= 0;
        done_count++;
        previous = value;
      end else if ({high, low} === previous) begin
        if (done_once && !with_core)
          fail($sformatf("presetn at %0d: write not done, although it was at an earlier offset", offset));
      end else
        fail($sformatf("presetn at %0d of a rule write: entry %010h, expected old %010h or new %010h",
                       offset, {high, low}, previous, value));
      tried++;
    end
    latency_relaxed = 1'b0;
    if (with_core)
      $display("presetn with a core reset of %0d cycles over a write crossing: done in %0d of %0d offsets",
               cycles, done_count, tried);
    else
      $display("presetn of %0d pclk cycles over a write crossing: done in %0d of %0d offsets",
               cycles, done_count, tried);
    if (done_count == 0 || done_count == tried)
      fail("the presetn sweep did not reach both ends of the crossing");
  endtask

  // TESTS
  task automatic test_throughput(string figure, int lanes);
    int first;
    int last;
    real value;
    run_section(0);
    ready_mode = READY_ALWAYS;
    first_word_cycle = -1;
    send_group(0);
    wait_sent();
    last = group_last(0);
    first = first_after(0, last, first_word_cycle);
    value = rate(first, last, lanes);
    $display("FIGURE %s %0.3f", figure, value);
    $display("%0d lanes: %0d headers from %0d to %0d over %0d cycles", lanes, last - first + 1, first, last,
             accept_cycle[last] - accept_cycle[first]);
    wait_drain();
    run_section(1);
  endtask

  task automatic test_stalls();
    int first;
    int last;
    real value;
    bit sending;
    run_section(0);

    // long lists and many matches under random and long back-pressure
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    send_gaps = 1'b1;
    send_group(0);
    sending = 1'b1;
    fork
      begin
        wait_sent();
        sending = 1'b0;
      end
      while (sending) begin
        repeat ($urandom_range(150, 400)) @(posedge core_clk);
        ready_mode = READY_LOW;
        repeat ($urandom_range(100, 400)) @(posedge core_clk);
        ready_mode = READY_RANDOM;
        ready_percent = $urandom_range(20, 95);
      end
    join
    ready_mode = READY_ALWAYS;
    wait_drain();

    // a backlog behind a long stall, then the rate once it has cleared
    send_gaps = 1'b0;
    ready_mode = READY_LOW;
    send_group(1);
    repeat (2000) @(posedge core_clk);
    ready_mode = READY_ALWAYS;
    wait_sent();
    first = param(6);
    last = group_last(1);
    value = rate(first, last, 4);
    $display("FIGURE cycles_per_header_after_stall %0.3f", value);
    if (value > 2.0)
      fail($sformatf("%0.3f cycles a header after a long match_ready stall, 2.0 expected", value));
    wait_drain();
    run_section(1);
  endtask

  task automatic test_tables();
    int iterations;
    int latency;
    int base;
    int delay;
    run_section(0);
    run_section(1);

    // baseline traffic gives the latency to the first word
    send_group(0);
    wait_sent();
    wait_drain();
    latency = 1000;
    for (int h = group_first(0); h <= group_last(0); h++)
      if (first_word[h] >= 0 && int'(first_word[h] - accept_cycle[h]) < latency)
        latency = int'(first_word[h] - accept_cycle[h]);
    base = 8 - latency;
    $display("first word %0d cycles after the header; headers start %0d cycles from each write section",
             latency, base);

    // Each rule write runs while its group streams. A header taken before
    // the write has completed may see the old or the new entry.
    iterations = param(6);
    for (int iteration = 0; iteration < iterations; iteration++) begin
      delay = group_delay(iteration + 1) + base;
      allow_old = 1'b1;
      fork
        begin
          if (delay > 0)
            repeat (delay) @(posedge core_clk);
          send_group(iteration + 1);
          wait_sent();
        end
        begin
          if (delay < 0)
            repeat (-delay) @(posedge core_clk);
          run_section(2 + iteration);
          allow_old = 1'b0;
        end
      join
      wait_drain();
    end
    allow_old = 1'b1;
    $display("%0d rule writes under traffic: %0d headers showed only the old entry, %0d only the new",
             iterations, saw_old, saw_new);
    if (saw_old == 0 || saw_new == 0)
      fail("the rule writes never fell between the candidates of a header");
    send_group(iterations + 1);
    wait_sent();
    wait_drain();
    run_section(2 + iterations);
  endtask

  task automatic test_core_reset();
    int length;
    run_section(0);

    // alone in mid-traffic, then an access and a header in the first cycle after
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    send_group(0);
    repeat (400) @(posedge core_clk);
    latency_relaxed = 1'b1;
    core_reset_pulse(24);
    run_section(1);
    latency_relaxed = 1'b0;
    wait_sent();
    ready_mode = READY_ALWAYS;
    wait_drain();

    // in each cycle of a table write and a table read crossing
    apb_write(REG_LANE_ENABLE, 32'h0, 1'b0);
    measure_crossing(length);
    $display("table write crossing with lane 2 takes %0d core cycles", length);
    sweep_core_reset_write(20, length + 12);
    sweep_core_reset_read(20, length + 12);

    run_section(2);
    send_group(1);
    wait_sent();
    wait_drain();
    run_section(3);
  endtask

  task automatic test_apb_reset();
    logic [31:0] rdata;
    bit slverr;
    run_section(0);

    // alone in mid-traffic and in mid-access, then an access in the first cycle after
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    send_group(0);
    repeat (300) @(posedge core_clk);
    fork
      apb_transfer(1'b0, REG_LANE_STATUS, 32'h0, rdata, slverr);
      begin
        repeat (2) @(posedge pclk);
        apb_reset_pulse(5);
      end
    join
    if (!apb_aborted)
      fail("APB read finished although presetn came in its second cycle");
    run_section(1);
    wait_sent();
    ready_mode = READY_ALWAYS;
    wait_drain();

    // in each pclk cycle of a rule write crossing, under traffic
    send_group(1);
    sweep_preset(5, -40, 110, 10, 1'b0);
    wait_sent();
    wait_drain();
    run_section(2);
  endtask

  task automatic test_lane_reset();
    int first;
    int last;
    real value;
    run_section(0);

    // lane 3 disabled and idle while lanes 0-2 carry traffic
    ready_mode = READY_ALWAYS;
    send_group(0);
    repeat (100) @(posedge core_clk);
    run_section(1);
    run_section(2);
    run_section(3);
    wait_sent();
    wait_drain();

    // power-down and power-up of lanes 2-3 under traffic
    send_group(1);
    repeat (100) @(posedge core_clk);
    run_section(4);
    run_section(5);
    wait_sent();
    wait_drain();

    first_word_cycle = -1;
    send_group(2);
    wait_sent();
    last = group_last(2);
    first = first_after(group_first(2), last, first_word_cycle);
    value = rate(first, last, 4);
    $display("FIGURE cycles_per_header_after_power_up %0.3f", value);
    if (value > 2.0)
      fail($sformatf("%0.3f cycles a header with four lanes after power-up, 2.0 expected", value));
    wait_drain();
    run_section(6);
  endtask

  task automatic test_min_resets();
    int seed;
    int length;
    logic [31:0] rdata;
    bit slverr;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("seed %0d", seed);
    run_section(0);

    ready_mode = READY_RANDOM;
    ready_percent = $urandom_range(50, 100);
    send_gaps = $urandom_range(0, 1) == 1;
    send_group(0);

    // core reset alone at its minimum, from a random point of the traffic
    repeat ($urandom_range(100, 400)) @(posedge core_clk);
    latency_relaxed = 1'b1;
    core_reset_pulse(16);
    run_section(1);
    latency_relaxed = 1'b0;

    // presetn alone at its minimum, in a random cycle of an access
    repeat ($urandom_range(50, 200)) @(posedge core_clk);
    fork
      apb_transfer(1'b0, REG_LANE_ENABLE, 32'h0, rdata, slverr);
      begin
        repeat ($urandom_range(0, 6)) @(posedge pclk);
        apb_reset_pulse(4);
      end
    join
    if (!apb_aborted && (slverr || rdata[3:0] != 4'hF))
      fail($sformatf("LANE_ENABLE read around presetn gave %08h, pslverr %b", rdata, slverr));
    run_section(2);

    // both together, the core reset starting anywhere in the first pclk cycles
    repeat ($urandom_range(50, 200)) @(posedge core_clk);
    latency_relaxed = 1'b1;
    fork
      core_reset_pulse(16);
      begin
        repeat ($urandom_range(0, 15)) @(posedge core_clk);
        apb_reset_pulse(4);
      end
    join
    run_section(1);
    latency_relaxed = 1'b0;
    wait_sent();
    ready_mode = READY_ALWAYS;
    wait_drain();

    // each reset at its minimum in each cycle of a crossing, then both
    apb_write(REG_LANE_ENABLE, 32'h0, 1'b0);
    measure_crossing(length);
    sweep_core_reset_write(16, length + 12);
    sweep_preset(4, -40, 110, 10, 1'b0);
    sweep_preset(16, -30, length + 12, 1, 1'b1);
    latency_relaxed = 1'b1;
    run_section(1);
    latency_relaxed = 1'b0;
    send_group(1);
    wait_sent();
    wait_drain();
    run_section(3);
  endtask

  task automatic test_refused();
    run_section(0);
    run_section(1);

    // enabled lanes under traffic
    ready_mode = READY_ALWAYS;
    send_group(0);
    repeat (60) @(posedge core_clk);
    run_section(2);
    wait_sent();
    wait_drain();

    // lanes made busy by a match_ready stall
    ready_mode = READY_LOW;
    send_group(1);
    repeat (800) @(posedge core_clk);
    run_section(3);
    ready_mode = READY_ALWAYS;
    wait_sent();
    wait_drain();

    // MBIST of lanes 1 and 2
    run_section(4);
  endtask

  task automatic test_mbist();
    run_section(0);
    core_reset_pulse(20);
    run_section(1);
    run_section(2);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    send_group(0);
    wait_sent();
    ready_mode = READY_ALWAYS;
    wait_drain();
    run_section(3);

    // designed lists back to back, with lane 3 enabled but isolated
    run_section(4);
    send_group(1);
    wait_sent();
    wait_drain();

    // lane 3 back under random back-pressure
    run_section(5);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    send_group(2);
    wait_sent();
    ready_mode = READY_ALWAYS;
    wait_drain();
    run_section(6);
  endtask

  // POWER-ON SWEEP
  // The scratch word of list table 3 and a spare rule entry are loaded
  // before the sweep and must read back unchanged after every case.
  localparam logic [63:0] SCRATCH_VALUE = 64'h5CA7_C40F_0000_0070;
  localparam logic [63:0] RULE_VALUE = 64'h0000_0055_1234_5678;

  // A request is left at the pclk side with its hold registers naming a
  // core register or a table word. Its setup edge comes lead ns after
  // core_rst_n falls, when the core side's reset synchroniser already
  // holds the request synchroniser in reset, so the core side never sees it
  // before the reset. presetn falls delay ns after core_rst_n (before it
  // for a negative delay), and both resets keep their minimum lengths.
  task automatic power_on_case(int target, real lead, int delay, int index, output bit raised,
                               output bit started);
    logic [15:0] address;
    logic [31:0] data;
    logic [63:0] value;
    logic [63:0] word;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] unused;
    logic [11:0] rule;
    bit slverr;
    bit read_error;
    int errors_seen;
    realtime setup_edge;
    rule = 12'(param(7));
    value = {25'h0, 7'(index), 32'h600D_0000 | 32'(index)};
    case (target)
      0: begin address = REG_LANE_RESET; data = 32'h0; end
      1: begin address = REG_LANE_ISOLATE; data = 32'h0; end
      2: begin address = REG_LANE_ENABLE; data = 32'h3; end
      3: begin address = REG_BIST_START; data = 32'h1; end
      4: begin address = REG_TBL_CMD; data = command({4'b0, SCRATCH_WORD}, SCRATCH_RAM, 4'h1, 1'b0, 1'b1); end
      default: begin address = REG_TBL_CMD; data = command(rule, 3'd0, 4'h0, 1'b1, 1'b1); end
    endcase
    write_hold(value);

    // The requester sees presetn at the pclk edges after the setup edge.
    // Where presetn would end before the first of them, no transfer is
    // started, because it would be taken up after presetn and done.
    started = real'(delay) > lead - 30.0;
    raised = real'(delay) > lead - 20.0;
    @(posedge pclk);
    setup_edge = $realtime + 60.0;
    fork
      if (started) begin
        #(40.1);
        fork
          apb_transfer(1'b1, address, data, unused, slverr);
          begin
            wait (apb_started);
            if ($realtime < setup_edge - 9.5 || $realtime > setup_edge - 8.5)
              fail($sformatf("power-on case %0d: apb_psel rose at %0.1f ns, expected %0.1f", index,
                             $realtime, setup_edge - 9.0));
          end
        join
        if (!apb_aborted)
          fail($sformatf("power-on case %0d: write 0x%03h = %08h completed across both resets (pslverr %b)",
                         index, address, data, slverr));
      end
      begin
        #(60.0 - lead);
        core_rst_n = 1'b0;
        #(16.0);
        core_rst_n = 1'b1;
      end
      begin
        #(60.0 - lead + real'(delay));
        presetn = 1'b0;
        #(40.0);
        presetn = 1'b1;
      end
    join

    // reset values, and the word that the request named
    errors_seen = errors;
    run_section(0);
    if (errors != errors_seen)
      $display("power-on case %0d: lead %0.1f ns, presetn %0d ns after core_rst_n, write 0x%03h = %08h",
               index, lead, delay, address, data);
    if (target == 4) begin
      read_table(SCRATCH_RAM, SCRATCH_WORD, 4'h1, word, read_error);
      if (read_error || word !== SCRATCH_VALUE) begin
        fail($sformatf("power-on case %0d (lead %0.1f ns, presetn %0d ns after core_rst_n): lane 0 scratch word %016h, pslverr %b, expected %016h",
                       index, lead, delay, word, read_error, SCRATCH_VALUE));
        write_hold(SCRATCH_VALUE);
        apb_write(REG_TBL_CMD, command({4'b0, SCRATCH_WORD}, SCRATCH_RAM, 4'h1, 1'b0, 1'b1), 1'b0);
      end
    end
    if (target == 5) begin
      apb_transfer(1'b1, REG_TBL_CMD, command(rule, 3'd0, 4'h0, 1'b1, 1'b0), unused, slverr);
      apb_read(REG_TBL_RDATA_LO, low);
      apb_read(REG_TBL_RDATA_HI, high);
      if (slverr || {high, low} !== RULE_VALUE) begin
        fail($sformatf("power-on case %0d (lead %0.1f ns, presetn %0d ns after core_rst_n): rule %0d reads %016h, pslverr %b, expected %016h",
                       index, lead, delay, rule, {high, low}, slverr, RULE_VALUE));
        write_hold(RULE_VALUE);
        apb_write(REG_TBL_CMD, command(rule, 3'd0, 4'h0, 1'b1, 1'b1), 1'b0);
      end
    end
  endtask

  task automatic test_power_on();
    real leads [4] = '{4.2, 6.9, 9.6, 12.3};
    int index;
    int raised_count;
    int started_count;
    int core_first;
    int preset_first;
    bit raised;
    bit started;

    // the power-on of the run itself
    latency_relaxed = 1'b1;
    run_section(0);
    latency_relaxed = 1'b0;

    run_section(1);
    write_hold(SCRATCH_VALUE);
    apb_write(REG_TBL_CMD, command({4'b0, SCRATCH_WORD}, SCRATCH_RAM, 4'hF, 1'b0, 1'b1), 1'b0);
    write_hold(RULE_VALUE);
    apb_write(REG_TBL_CMD, command(12'(param(7)), 3'd0, 4'h0, 1'b1, 1'b1), 1'b0);

    // core_rst_n first, presetn 0 to 16 ns later, then presetn first
    index = 0;
    raised_count = 0;
    started_count = 0;
    core_first = 0;
    preset_first = 0;
    latency_relaxed = 1'b1;
    for (int delay = 0; delay <= 16; delay++)
      for (int phase = 0; phase < 4; phase++) begin
        power_on_case(index % 6, leads[phase], delay, index, raised, started);
        raised_count += int'(raised);
        started_count += int'(started);
        core_first++;
        index++;
      end
    for (int delay = -1; delay >= -39; delay--) begin
      power_on_case(index % 6, leads[(-delay) % 4], delay, index, raised, started);
      raised_count += int'(raised);
      started_count += int'(started);
      preset_first++;
      index++;
    end
    latency_relaxed = 1'b0;
    $display("power-on sweep: %0d cases, %0d with core_rst_n first (presetn 0 to 16 ns later, 4 phases to pclk), %0d with presetn first (core_rst_n 1 to 39 ns later)",
             index, core_first, preset_first);
    $display("power-on sweep: request raised at the pclk side in %0d cases, transfer begun in presetn with no request in %0d, resets alone in %0d",
             raised_count, started_count - raised_count, index - started_count);

    // traffic on the tables loaded before the sweep
    run_section(2);
    send_group(0);
    wait_sent();
    wait_drain();
    run_section(3);
  endtask

  // WATCHDOG
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 2000;
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us", limit_us));
    finish_bench();
  end

  // MAIN
  initial begin
    longint start;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    presetn = test_name == "power_on";
    scoreboard_clear();
    case_dir = {"tests/cases/", test_name};
    load_case();

    if (test_name == "power_on") begin
      // core_rst_n from time 0 and presetn from 8.8 ns, each at its minimum
      #(8.8);
      presetn = 1'b0;
      #(7.2);
      core_rst_n = 1'b1;
      #(32.8);
      presetn = 1'b1;
    end else begin
      // both resets from time 0, long enough for every synchroniser
      repeat (6) @(posedge pclk);
      #(0.5);
      presetn = 1'b1;
      repeat (20) @(posedge core_clk);
      #(drive_delay);
      core_rst_n = 1'b1;
    end
    repeat (4) @(posedge core_clk);
    armed = 1'b1;
    start = core_cycle;

    case (test_name)
      "workload": test_throughput("cycles_per_header", 4);
      "two_lanes": test_throughput("cycles_per_header_two_lanes", 2);
      "stalls": test_stalls();
      "tables": test_tables();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "lane_reset": test_lane_reset();
      "min_resets": test_min_resets();
      "refused": test_refused();
      "mbist": test_mbist();
      "power_on": test_power_on();
      default: fail({"unknown test ", test_name});
    endcase

    $display("%s: %0d core cycles, %0d headers taken, %0d match words checked", test_name,
             core_cycle - start, accepted_total, words_total);
    finish_bench();
  end

endmodule
