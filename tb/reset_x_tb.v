`timescale 1ns/1ps

module reset_x_tb;

  localparam integer CORE_RESET_CYCLES = 16;
  localparam integer APB_RESET_CYCLES = 4;
  localparam integer CORE_CHECK_CYCLES = 300;
  localparam integer APB_CHECK_CYCLES = 30;
  localparam real APB_RESET_DELAY = 8.8;   // ns from the fall of core_rst_n

  // CLOCKS
  reg core_clk = 1'b0;
  reg pclk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #4.0 pclk = 1'b1;
    forever #5.0 pclk = ~pclk;
  end

  // DUT
  // Every flop and SRAM word starts unknown. Data inputs stay unknown too, and only the
  // qualifiers that the documents say are idle after reset are driven.
  integer errors = 0;
  integer checks = 0;

`ifdef LANE
  localparam integer OUTPUTS = 7;
  reg  lane_rst_n = 1'b0;
  wire in_ready;
  wire res_valid;
  wire res_empty;
  wire lane_idle;
  wire tbl_done;
  wire bist_done;
  wire bist_fail;

  pcl_lane dut (
    .core_clk       (core_clk),
    .lane_rst_n     (lane_rst_n),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_key         (96'bx),
    .in_slot        (3'bx),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_id         (),
    .res_slot       (),
    .res_last       (),
    .res_empty      (res_empty),
    .res_empty_slot (),
    .lane_idle      (lane_idle),
    .tbl_valid      (1'b0),
    .tbl_write      (1'bx),
    .tbl_ram        (3'bx),
    .tbl_addr       (8'bx),
    .tbl_wdata      (64'bx),
    .tbl_rdata      (),
    .tbl_done       (tbl_done),
    .bist_mode      (1'b0),
    .bist_start     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'bx),
    .scan_out       ()
  );

  wire [OUTPUTS-1:0] core_outputs = {bist_fail, bist_done, tbl_done, lane_idle, res_empty, res_valid, in_ready};
  reg [8*12-1:0] core_names [0:OUTPUTS-1];

  initial begin
    core_names[0] = "in_ready";
    core_names[1] = "res_valid";
    core_names[2] = "res_empty";
    core_names[3] = "lane_idle";
    core_names[4] = "tbl_done";
    core_names[5] = "bist_done";
    core_names[6] = "bist_fail";
  end

  // RESET
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.2 lane_rst_n = 1'b1;
  end

  task check_core;
    integer cycle;
    integer k;
    begin
      wait (lane_rst_n === 1'b1);
      for (cycle = 1; cycle <= CORE_CHECK_CYCLES; cycle = cycle + 1) begin
        @(posedge core_clk);
        for (k = 0; k < OUTPUTS; k = k + 1) begin
          checks = checks + 1;
          if (core_outputs[k] !== 1'b0 && core_outputs[k] !== 1'b1) begin
            if (errors < 1000)
              $display("UNKNOWN %0s is %b in core cycle %0d after lane_rst_n", core_names[k], core_outputs[k], cycle);
            errors = errors + 1;
          end
        end
      end
    end
  endtask

  initial begin
    check_core;
    if (errors == 0)
      $display("RESET X PASS lane_rst_n %0d cycles, 7 control outputs known in each of %0d cycles after it",
               CORE_RESET_CYCLES, CORE_CHECK_CYCLES);
    else
      $display("RESET X FAIL (%0d unknown samples)", errors);
    $finish;
  end
`else
  reg  core_rst_n = 1'b0;
  reg  presetn = 1'b1;
  wire hdr_ready;
  wire match_valid;
  wire apb_pready;
  wire apb_pslverr;

  pcl_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .hdr_valid   (1'b0),
    .hdr_ready   (hdr_ready),
    .hdr_data    (128'bx),
    .match_valid (match_valid),
    .match_ready (1'b1),
    .match_data  (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'bx),
    .apb_paddr   (16'bx),
    .apb_pwdata  (32'bx),
    .apb_prdata  (),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'bx),
    .scan_out    ()
  );

  // RESETS
  // core_rst_n falls at time 0 and presetn 8.8 ns later, so the pclk side
  // runs from its unknown state while the core side is already in reset.
  // Each lasts exactly its minimum length from its own fall.
  initial begin
    #(CORE_RESET_CYCLES * 1.0) core_rst_n = 1'b1;
  end

  initial begin
    #(APB_RESET_DELAY) presetn = 1'b0;
    #(APB_RESET_CYCLES * 10.0) presetn = 1'b1;
  end

  task check_port(input value, input [8*12-1:0] name, input integer cycle, input [8*10-1:0] clock);
    begin
      checks = checks + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        if (errors < 1000)
          $display("UNKNOWN %0s is %b in %0s cycle %0d after its reset", name, value, clock, cycle);
        errors = errors + 1;
      end
    end
  endtask

  initial begin : core_side
    integer cycle;
    wait (core_rst_n === 1'b1);
    for (cycle = 1; cycle <= CORE_CHECK_CYCLES; cycle = cycle + 1) begin
      @(posedge core_clk);
      check_port(hdr_ready, "hdr_ready", cycle, "core_clk");
      check_port(match_valid, "match_valid", cycle, "core_clk");
    end
  end

  initial begin : apb_side
    integer cycle;
    wait (presetn === 1'b0);
    wait (presetn === 1'b1);
    for (cycle = 1; cycle <= APB_CHECK_CYCLES; cycle = cycle + 1) begin
      @(posedge pclk);
      check_port(apb_pready, "apb_pready", cycle, "pclk");
      check_port(apb_pslverr, "apb_pslverr", cycle, "pclk");
    end
  end

  initial begin
    #(APB_RESET_DELAY + APB_RESET_CYCLES * 10.0 + APB_CHECK_CYCLES * 10.0 + 20.0);
    if (errors == 0)
      $display("RESET X PASS core_rst_n %0d core_clk cycles and presetn %0d pclk cycles, hdr_ready and match_valid known in %0d core_clk cycles after, apb_pready and apb_pslverr in %0d pclk cycles after",
               CORE_RESET_CYCLES, APB_RESET_CYCLES, CORE_CHECK_CYCLES, APB_CHECK_CYCLES);
    else
      $display("RESET X FAIL (%0d unknown samples)", errors);
    $finish;
  end
`endif

endmodule
