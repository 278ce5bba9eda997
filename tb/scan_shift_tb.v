`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer EXTRA_SHIFTS = 64;
  localparam integer MAX_REPORTS = 8;

  // CLOCKS
  // Both clocks shift at 100 MHz. core_skew_ps moves every core_clk edge against pclk.
  reg core_clk = 1'b0;
  reg pclk = 1'b0;
  integer core_skew_ps = 0;

  always begin
    #5.0 pclk = 1'b1;
    #5.0 pclk = 1'b0;
  end

  initial begin
    if (!$value$plusargs("core_skew_ps=%d", core_skew_ps))
      core_skew_ps = 0;
    #(5.0 + core_skew_ps / 1000.0);
    forever begin
      core_clk = 1'b1;
      #5.0 core_clk = 1'b0;
      #5.0;
    end
  end

  // DUT
  reg  [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

`ifdef LANE
  pcl_lane dut (
    .core_clk       (core_clk),
    .lane_rst_n     (1'b1),
    .in_valid       (1'b0),
    .in_ready       (),
    .in_key         (96'h0),
    .in_slot        (3'h0),
    .res_valid      (),
    .res_ready      (1'b1),
    .res_id         (),
    .res_slot       (),
    .res_last       (),
    .res_empty      (),
    .res_empty_slot (),
    .lane_idle      (),
    .tbl_valid      (1'b0),
    .tbl_write      (1'b0),
    .tbl_ram        (3'h0),
    .tbl_addr       (8'h00),
    .tbl_wdata      (64'h0),
    .tbl_rdata      (),
    .tbl_done       (),
    .bist_mode      (1'b0),
    .bist_start     (1'b0),
    .bist_done      (),
    .bist_fail      (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  pcl_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .hdr_valid   (1'b0),
    .hdr_ready   (),
    .hdr_data    (128'h0),
    .match_valid (),
    .match_ready (1'b1),
    .match_data  (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // CHAINS
  integer chain_offset [0:7];
  integer chain_length [0:7];

`include "chains.vh"

  // SHIFT AND CHECK
  // The model holds what every flop's QN must show after each shift. Every flop inverts, so a
  // shift is the model moved one place and inverted, with each chain's scan_in entering at its
  // first flop. Flops start unknown, so scan_out must stay unknown until the first bit arrives.
  reg [TOTAL_FLOPS-1:0] model;
  reg [TOTAL_FLOPS-1:0] difference;
  reg [TOTAL_FLOPS-1:0] unknown;
  integer shift;
  integer shifts;
  integer k;
  integer i;
  integer errors = 0;
  integer reports = 0;
  integer first_out [0:7];
  integer matched [0:7];
  integer parity;
  integer seed = 7;
  reg expected;

  initial begin
    #1.0;
    shifts = 0;
    for (k = 0; k < 8; k = k + 1) begin
      first_out[k] = -1;
      matched[k] = 0;
      if (chain_length[k] + EXTRA_SHIFTS > shifts)
        shifts = chain_length[k] + EXTRA_SHIFTS;
    end
    model = {TOTAL_FLOPS{1'bx}};
    $display("scan shift: %0d flops in 8 chains, %0d shifts, core_clk %0d ps against pclk",
             TOTAL_FLOPS, shifts, core_skew_ps);

    #1.0;
    scan_in = $random(seed);
    for (shift = 1; shift <= shifts; shift = shift + 1) begin
      @(posedge core_clk);
      #2.5;
      model = ~(model << 1);
      for (k = 0; k < 8; k = k + 1)
        model[chain_offset[k]] = ~scan_in[k];

      // every flop
      sample_chains;
      difference = chain_state ^ model;
      unknown = model ^ model;
      if (difference !== unknown) begin
        for (i = 0; i < TOTAL_FLOPS && reports < MAX_REPORTS; i = i + 1)
          if (difference[i] !== unknown[i]) begin
            for (k = 0; k < 8; k = k + 1)
              if (i >= chain_offset[k] && i < chain_offset[k] + chain_length[k])
                $display("MISMATCH shift %0d chain %0d flop %0d: QN %b, expected %b", shift, k,
                         i - chain_offset[k], chain_state[i], model[i]);
            reports = reports + 1;
          end
        errors = errors + 1;
      end

      // scan_out
      for (k = 0; k < 8; k = k + 1) begin
        expected = model[chain_offset[k] + chain_length[k] - 1];
        if (first_out[k] < 0 && (scan_out[k] === 1'b0 || scan_out[k] === 1'b1))
          first_out[k] = shift;
        if (scan_out[k] !== expected) begin
          if (reports < MAX_REPORTS)
            $display("MISMATCH shift %0d scan_out[%0d]: %b, expected %b", shift, k, scan_out[k], expected);
          reports = reports + 1;
          errors = errors + 1;
        end else if (expected !== 1'bx) begin
          matched[k] = matched[k] + 1;
        end
      end

      #4.5;
      scan_in = $random(seed);
    end

    // LENGTH AND PARITY
    for (k = 0; k < 8; k = k + 1) begin
      parity = chain_length[k] % 2;
      $display("chain %0d: %0d flops, first bit out after %0d shifts, %0s, %0d of %0d bits matched",
               k, chain_length[k], first_out[k], parity ? "inverted" : "kept", matched[k],
               shifts - chain_length[k] + 1);
      if (first_out[k] != chain_length[k] || matched[k] != shifts - chain_length[k] + 1)
        errors = errors + 1;
    end
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
