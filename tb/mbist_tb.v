`timescale 1ns/1ps

module mbist_tb;

  localparam [15:0] REG_LANE_RESET = 16'h024;
  localparam [15:0] REG_LANE_ISOLATE = 16'h028;
  localparam [15:0] REG_BIST_START = 16'h02C;
  localparam [15:0] REG_BIST_STATUS = 16'h030;
  localparam integer POLL_LIMIT = 30;           // polls 1,000 core_clk cycles apart

  // CLOCKS AND RESETS
  reg core_clk = 1'b0;
  reg pclk = 1'b0;
  reg core_rst_n = 1'b0;
  reg presetn = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #2.3;
    forever #5.0 pclk = ~pclk;
  end

  // DUT
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [15:0] apb_paddr = 16'h0;
  reg  [31:0] apb_pwdata = 32'h0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  pcl_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .hdr_valid   (1'b0),
    .hdr_ready   (),
    .hdr_data    (128'h0),
    .match_valid (),
    .match_ready (1'b1),
    .match_data  (),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    ()
  );

`ifdef FAULT
`include "fault.vh"
`endif

  // APB
  integer errors = 0;
  reg [31:0] rdata;
  reg        slverr;

`include "srams.vh"

  task apb(input write, input [15:0] address, input [31:0] data);
    integer cycles;
    begin
      @(posedge pclk);
      #1.0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(posedge pclk);
      #1.0;
      apb_penable = 1'b1;
      cycles = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && cycles < 100) begin
        cycles = cycles + 1;
        @(posedge pclk);
      end
      if (apb_pready !== 1'b1) begin
        $display("ERROR APB %0s of 0x%03h: no apb_pready in 100 pclk cycles", write ? "write" : "read", address);
        $display("MBIST FAIL");
        $finish;
      end
      rdata = apb_prdata;
      slverr = apb_pslverr;
      #1.0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task write_accepted(input [15:0] address, input [31:0] data);
    begin
      apb(1'b1, address, data);
      if (slverr !== 1'b0) begin
        $display("ERROR write 0x%03h = 0x%08h refused (pslverr %b)", address, data, slverr);
        errors = errors + 1;
      end
    end
  endtask

  // SEQUENCE
  // Lanes 2-3 leave reset and isolation, then the top MBIST and the four lane MBISTs start, in the
  // order of the bench's own MBIST run.
  integer polls;
  integer start_cycle;
  integer cycle = 0;

  always @(posedge core_clk)
    cycle = cycle + 1;

  initial begin
    repeat (6) @(posedge pclk);
    #1.0 presetn = 1'b1;
    repeat (4) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;

    apb(1'b0, REG_BIST_STATUS, 32'h0);
    if (rdata !== 32'h0) begin
      $display("ERROR BIST_STATUS is 0x%08h after reset, 0 expected", rdata);
      errors = errors + 1;
    end
    write_accepted(REG_LANE_ISOLATE, 32'h0);
    write_accepted(REG_LANE_RESET, 32'h0);
    start_cycle = cycle;
    write_accepted(REG_BIST_START, 32'h10);
    write_accepted(REG_BIST_START, 32'h0F);

    polls = 0;
    rdata = 32'h0;
    while (rdata[12:8] !== 5'h1F && polls < POLL_LIMIT) begin
      repeat (100) @(posedge pclk);
      apb(1'b0, REG_BIST_STATUS, 32'h0);
      polls = polls + 1;
    end
    $display("mbist: BIST_STATUS 0x%08h about %0d core cycles after the first start", rdata, cycle - start_cycle);
    if (rdata[12:8] !== 5'h1F) begin
      $display("ERROR not every MBIST done: done bits 0x%02h", rdata[12:8]);
      errors = errors + 1;
    end
    if (rdata[4:0] !== 5'h0) begin
      $display("ERROR MBIST still running: 0x%02h", rdata[4:0]);
      errors = errors + 1;
    end
    if (rdata[20:16] !== 5'h0) begin
      $display("ERROR failed bits 0x%02h (bit i lane i, bit 4 rule banks)", rdata[20:16]);
      errors = errors + 1;
    end
    check_srams;
    if (errors == 0)
      $display("MBIST PASS lanes 0-3 and both rule banks done, none failed, %0d SRAMs", SRAMS);
    else
      $display("MBIST FAIL");
    $finish;
  end

endmodule
