`timescale 1ns/1ps

module isolation_monitor;

  localparam integer MAX_REPORTS = 12;

  // Lanes 2-3 of the shadow give X until the core reset ends, as the forced lanes do, so
  // storage without reset takes the same values in both tops.
  reg lanes_dark = 1'b1;

  always @(posedge pcl_tb.core_rst_n)
    lanes_dark = 1'b0;

  // The generated include forces every output of lanes 2-3 of pcl_tb.dut to X, gathers the top's
  // registers and clamp outputs, and places the shadow top, whose lanes 0-1 copy the real ones.
`include "isolation.vh"

  // CHECKS
  integer samples = 0;
  integer unknown_clamps = 0;
  integer different_registers = 0;
  integer different_outputs = 0;
  integer unknown_outputs = 0;
  integer idle_unknown_match = 0;
  integer idle_unknown_apb = 0;
  reg control_unknown;
  reg match_unknown;
  reg apb_unknown;
  integer reports = 0;
  integer i;
  reg stop_on_failure = 1'b0;

  initial
    stop_on_failure = $test$plusargs("stop_on_failure");

  always @(negedge pcl_tb.core_clk) begin
    if (pcl_tb.armed) begin
      samples = samples + 1;

      if (^clamp_outputs === 1'bx) begin
        unknown_clamps = unknown_clamps + 1;
        for (i = 0; i < CLAMPS; i = i + 1)
          if (clamp_outputs[i] !== 1'b0 && clamp_outputs[i] !== 1'b1 && reports < MAX_REPORTS) begin
            $display("UNKNOWN at %0.1f ns clamp %0d", $realtime, i);
            reports = reports + 1;
          end
      end

      if (dut_registers !== shadow_registers) begin
        different_registers = different_registers + 1;
        for (i = 0; i < REGISTERS; i = i + 1)
          if (dut_registers[i] !== shadow_registers[i] && reports < MAX_REPORTS) begin
            $display("DIFFERENT at %0.1f ns: %b against %b in the shadow, register %0d", $realtime,
                     dut_registers[i], shadow_registers[i], i);
            reports = reports + 1;
          end
      end

      if (dut_outputs !== shadow_outputs) begin
        different_outputs = different_outputs + 1;
        for (i = 0; i < $bits(dut_outputs); i = i + 1)
          if (dut_outputs[i] !== shadow_outputs[i] && reports < MAX_REPORTS) begin
            $display("DIFFERENT at %0.1f ns: %b against %b in the shadow, output %0d", $realtime,
                     dut_outputs[i], shadow_outputs[i], i);
            reports = reports + 1;
          end
      end

      // Control outputs are never unknown, match_data not while match_valid is 1, and the APB read
      // data and error not in the last cycle of a transfer.
      control_unknown = ^{pcl_tb.hdr_ready, pcl_tb.match_valid, pcl_tb.apb_pready, pcl_tb.scan_out} === 1'bx;
      match_unknown = pcl_tb.match_valid === 1'b1 && ^pcl_tb.match_data === 1'bx;
      apb_unknown = pcl_tb.apb_pready === 1'b1 && pcl_tb.apb_psel === 1'b1 && pcl_tb.apb_penable === 1'b1
                    && (pcl_tb.apb_pslverr !== 1'b0 && pcl_tb.apb_pslverr !== 1'b1
                        || pcl_tb.apb_pwrite === 1'b0 && ^pcl_tb.apb_prdata === 1'bx);
      if (control_unknown || match_unknown || apb_unknown) begin
        unknown_outputs = unknown_outputs + 1;
        if (reports < MAX_REPORTS) begin
          $display("UNKNOWN at %0.1f ns: hdr_ready %b match_valid %b match_data %h apb_pready %b apb_pslverr %b apb_prdata %h scan_out %b",
                   $realtime, pcl_tb.hdr_ready, pcl_tb.match_valid, pcl_tb.match_data, pcl_tb.apb_pready,
                   pcl_tb.apb_pslverr, pcl_tb.apb_prdata, pcl_tb.scan_out);
          reports = reports + 1;
        end
      end
      if (^pcl_tb.match_data === 1'bx)
        idle_unknown_match = idle_unknown_match + 1;
      if (^{pcl_tb.apb_prdata, pcl_tb.apb_pslverr} === 1'bx)
        idle_unknown_apb = idle_unknown_apb + 1;

      // A spoiled run needs no more than its first failing cycle.
      if (stop_on_failure && unknown_clamps + unknown_outputs + different_registers + different_outputs > 0)
        $finish;
    end
  end

  final begin
    $display("isolation: %0d core cycles checked, %0d registers, %0d clamp outputs, %0d output bits",
             samples, REGISTERS, CLAMPS, $bits(dut_outputs));
    $display("isolation: cycles with an unknown clamp output %0d, an unknown top output %0d, registers unlike the shadow %0d, outputs unlike the shadow %0d",
             unknown_clamps, unknown_outputs, different_registers, different_outputs);
    $display("isolation: cycles with match_data unknown %0d and apb_prdata or apb_pslverr unknown %0d, each while not qualified and equally in the shadow",
             idle_unknown_match, idle_unknown_apb);
    if (samples > 0 && unknown_clamps == 0 && unknown_outputs == 0 && different_registers == 0 && different_outputs == 0)
      $display("ISOLATION PASS");
    else
      $display("ISOLATION FAIL");
  end

endmodule
