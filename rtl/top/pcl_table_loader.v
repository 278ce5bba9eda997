// Core side of the APB crossing: takes each request, has it checked, and carries it out.
module pcl_table_loader (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         cross_req,        // from pclk
  output wire         cross_ack,
  input  wire         hold_table,       // pclk hold registers, stable while the request is high
  input  wire         hold_write,
  input  wire [2:0]   hold_reg,
  input  wire [11:0]  hold_index,
  input  wire [2:0]   hold_ram,
  input  wire [3:0]   hold_mask,
  input  wire         hold_rule,
  input  wire [63:0]  hold_data,
  output wire [63:0]  reply_data,       // held for pclk, no reset
  output wire         reply_error,
  output wire         access_check,
  output wire         access_table,
  output wire         access_rule,
  output wire         access_write,
  output wire [2:0]   access_reg,
  output wire [11:0]  access_index,
  output wire [3:0]   access_mask,
  output wire [4:0]   access_wdata,
  input  wire         access_accept,
  input  wire [31:0]  access_rdata,
  output wire [3:0]   tbl_valid,
  output wire         tbl_write,
  output wire [2:0]   tbl_ram,
  output wire [7:0]   tbl_addr,
  output wire [63:0]  tbl_wdata,
  input  wire [3:0]   tbl_done,         // through the clamps
  input  wire [255:0] tbl_rdata,
  output wire         rule_take,
  input  wire [38:0]  rule_rdata
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] CHECK = 3'd1;
  localparam [2:0] LANE = 3'd2;
  localparam [2:0] TAKE = 3'd3;
  localparam [2:0] DATA = 3'd4;
  localparam [2:0] DONE = 3'd5;

  reg  [2:0]  state;
  reg  [5:0]  holdoff;
  reg         ack_q;
  reg  [3:0]  tbl_valid_q;
  reg  [3:0]  pending;
  reg  [3:0]  tbl_done_q;
  reg         rule_take_q;
  reg         copy_table;
  reg         copy_write;
  reg  [2:0]  copy_reg;
  reg  [11:0] copy_index;
  reg  [2:0]  copy_ram;
  reg  [3:0]  copy_mask;
  reg         copy_rule;
  reg  [63:0] copy_data;
  reg  [63:0] reply_data_q;
  reg         reply_error_q;

  wire        req_sync;
  wire        start;
  wire [3:0]  lowest;
  wire [1:0]  lowest_index;
  wire [3:0]  target;
  wire [3:0]  remaining;
  wire        lane_finish;
  wire        reply_load;
  wire [63:0] reply_next;
  wire        copy_clk;
  wire        reply_clk;

  // REQUEST SYNCHRONISER
  pcl_sync u_req_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (cross_req),
    .sync_out (req_sync)
  );

  // HOLD-OFF AFTER RESET
  // Requests are taken only from the 64th cycle after the reset. By then a
  // request that pclk withdraws has fallen here: one whose acknowledge the
  // reset cleared, and one that the pclk side raised from its power-on state
  // before a presetn that fell during core_rst_n had acted (up to 33 ns after
  // core_rst_n rises).
  always @(posedge clk) begin
    if (reset) begin
      holdoff <= 6'd0;
    end else if (holdoff != 6'h3f) begin
      holdoff <= holdoff + 6'd1;
    end
  end

  assign start = (state == IDLE) & req_sync & (holdoff == 6'h3f);

  // COPY OF THE REQUEST
  pcl_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always @(posedge copy_clk) begin
    copy_table <= hold_table;
    copy_write <= hold_write;
    copy_reg <= hold_reg;
    copy_index <= hold_index;
    copy_ram <= hold_ram;
    copy_mask <= hold_mask;
    copy_rule <= hold_rule;
    copy_data <= hold_data;
  end

  // LANE TARGETS
  // A write goes to every lane of the mask, a read to the lowest one.
  assign lowest = copy_mask & (~copy_mask + 4'd1);
  assign lowest_index = {lowest[3] | lowest[2], lowest[3] | lowest[1]};
  assign target = copy_write ? copy_mask : lowest;
  assign remaining = pending & ~tbl_done_q;
  assign lane_finish = (state == LANE) & (remaining == 4'd0);

  // SEQUENCE
  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      ack_q <= 1'b0;
      tbl_valid_q <= 4'd0;
      pending <= 4'd0;
      tbl_done_q <= 4'd0;
      rule_take_q <= 1'b0;
    end else begin
      tbl_valid_q <= 4'd0;
      rule_take_q <= 1'b0;
      tbl_done_q <= tbl_done;
      pending <= remaining;
      case (state)
        IDLE: begin
          if (start) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (~copy_table | ~access_accept) begin
            state <= DONE;
            ack_q <= 1'b1;
          end else if (copy_rule) begin
            state <= TAKE;
            rule_take_q <= 1'b1;
          end else begin
            state <= LANE;
            tbl_valid_q <= target;
            pending <= target;
          end
        end
        LANE: begin
          if (lane_finish) begin
            state <= DONE;
            ack_q <= 1'b1;
          end
        end
        TAKE: begin
          state <= DATA;
        end
        DATA: begin
          state <= DONE;
          ack_q <= 1'b1;
        end
        DONE: begin
          if (~req_sync) begin
            state <= IDLE;
            ack_q <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REPLY
  always @(posedge clk) begin
    if (state == CHECK) begin
      reply_error_q <= ~access_accept;
    end
  end

  assign reply_load = ((state == CHECK) & ~copy_table) | ((lane_finish | (state == DATA)) & ~copy_write);
  assign reply_next = (state == CHECK) ? {32'd0, access_rdata} : (state == LANE) ? tbl_rdata[lowest_index * 64 +: 64] : {25'd0, rule_rdata};

  pcl_clock_gate u_reply_gate (
    .clk       (clk),
    .enable    (reply_load),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always @(posedge reply_clk) begin
    reply_data_q <= reply_next;
  end

  assign cross_ack = ack_q;
  assign reply_data = reply_data_q;
  assign reply_error = reply_error_q;

  assign access_check = state == CHECK;
  assign access_table = copy_table;
  assign access_rule = copy_rule;
  assign access_write = copy_write;
  assign access_reg = copy_reg;
  assign access_index = copy_index;
  assign access_mask = copy_mask;
  assign access_wdata = copy_data[4:0];

  assign tbl_valid = tbl_valid_q;
  assign tbl_write = copy_write;
  assign tbl_ram = copy_ram;
  assign tbl_addr = copy_index[7:0];
  assign tbl_wdata = copy_data;
  assign rule_take = rule_take_q;

endmodule
