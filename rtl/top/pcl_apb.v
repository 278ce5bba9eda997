// APB completer on pclk: the pclk registers and the request side of the crossing to core_clk.
module pcl_apb (
  input  wire        pclk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [15:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,
  output wire        cross_req,
  input  wire        cross_ack,        // from core_clk
  output wire        hold_table,
  output wire        hold_write,
  output wire [2:0]  hold_reg,
  output wire [11:0] hold_index,
  output wire [2:0]  hold_ram,
  output wire [3:0]  hold_mask,
  output wire        hold_rule,
  output wire [63:0] hold_data,
  input  wire [63:0] reply_data,       // core_clk hold registers
  input  wire        reply_error
);

  localparam [31:0] BLOCK_ID = 32'h50434c01;

  reg         req_q;
  reg         busy_q;
  reg         pready_q;
  reg         pslverr_q;
  reg  [31:0] prdata_q;
  reg  [31:0] wdata_lo_q;
  reg  [31:0] wdata_hi_q;
  reg  [20:0] tbl_cmd_q;        // {write, rule, lane_mask, ram, index}
  reg  [63:0] tbl_rdata_q;
  reg         hold_table_q;
  reg         hold_write_q;
  reg  [2:0]  hold_reg_q;
  reg  [63:0] hold_data_q;

  wire        ack_sync;
  wire [3:0]  word;
  wire        in_page;
  wire        is_id;
  wire        is_wdata_lo;
  wire        is_wdata_hi;
  wire        is_cmd;
  wire        is_rdata_lo;
  wire        is_rdata_hi;
  wire        is_core;
  wire        is_status;
  wire        remote;
  wire        local_error;
  reg  [31:0] local_rdata;
  wire        setup;
  wire        issue;
  wire        reply;
  wire        complete;
  wire        answer;
  wire        table_read_done;
  wire        wdata_lo_clk;
  wire        wdata_hi_clk;
  wire        issue_clk;
  wire        cmd_clk;
  wire        rdata_clk;
  wire        answer_clk;

  // ACKNOWLEDGE SYNCHRONISER
  // Not reset, so that after presetn a new request still waits for the
  // acknowledge of an abandoned one to fall.
  pcl_sync u_ack_sync (
    .clk      (pclk),
    .reset    (1'b0),
    .async_in (cross_ack),
    .sync_out (ack_sync)
  );

  // DECODE
  assign word = apb_paddr[5:2];
  assign in_page = apb_paddr[15:6] == 10'd0;
  assign is_id = in_page & (word == 4'd0);
  assign is_wdata_lo = in_page & (word == 4'd1);
  assign is_wdata_hi = in_page & (word == 4'd2);
  assign is_cmd = in_page & (word == 4'd3);
  assign is_rdata_lo = in_page & (word == 4'd4);
  assign is_rdata_hi = in_page & (word == 4'd5);
  assign is_core = in_page & word[3] & ~(word[2] & word[1]);
  assign is_status = is_core & word[2];

  assign remote = is_core ? ~(apb_pwrite & is_status) : (is_cmd & apb_pwrite);
  assign local_error = ~(is_id | is_wdata_lo | is_wdata_hi | is_cmd | is_rdata_lo | is_rdata_hi | is_core) | (apb_pwrite & (is_id | is_rdata_lo | is_rdata_hi | is_status));

  always @(*) begin
    case (word[2:0])
      3'd0: local_rdata = BLOCK_ID;
      3'd1: local_rdata = wdata_lo_q;
      3'd2: local_rdata = wdata_hi_q;
      3'd3: local_rdata = {7'd0, tbl_cmd_q[20], 3'd0, tbl_cmd_q[19:15], 1'b0, tbl_cmd_q[14:0]};
      3'd4: local_rdata = tbl_rdata_q[31:0];
      3'd5: local_rdata = tbl_rdata_q[63:32];
      default: local_rdata = 32'd0;
    endcase
  end

  // TRANSFER
  // A pclk register answers in the first access cycle. A core register or
  // table access raises the request once the previous acknowledge has
  // fallen, and answers when the acknowledge arrives. A transfer is also
  // taken up in its access phase, because one whose setup phase fell while
  // the reset synchroniser still held this side in reset would hang.
  assign setup = apb_psel & ~busy_q & ~pready_q;
  assign issue = ~req_q & ~ack_sync & ((setup & remote) | busy_q);
  assign reply = req_q & ack_sync;
  assign complete = apb_psel & apb_penable & pready_q;
  assign answer = (setup & ~remote) | reply;

  always @(posedge pclk) begin
    if (reset) begin
      req_q <= 1'b0;
      busy_q <= 1'b0;
      pready_q <= 1'b0;
    end else begin
      req_q <= issue | (req_q & ~ack_sync);
      busy_q <= (setup & remote) | (busy_q & ~reply);
      pready_q <= answer | (pready_q & ~complete);
    end
  end

  // The gate also opens in reset, so that apb_pslverr is known from the
  // end of presetn and not only after the first answer.
  pcl_clock_gate u_answer_gate (
    .clk       (pclk),
    .enable    (answer | reset),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always @(posedge answer_clk) begin
    if (reset) begin
      pslverr_q <= 1'b0;
    end else begin
      pslverr_q <= reply ? reply_error : local_error;
    end
    prdata_q <= reply ? reply_data[31:0] : local_rdata;
  end

  // TABLE WRITE DATA
  pcl_clock_gate u_wdata_lo_gate (
    .clk       (pclk),
    .enable    (complete & apb_pwrite & is_wdata_lo),
    .scan_en   (scan_en),
    .gated_clk (wdata_lo_clk)
  );

  pcl_clock_gate u_wdata_hi_gate (
    .clk       (pclk),
    .enable    (complete & apb_pwrite & is_wdata_hi),
    .scan_en   (scan_en),
    .gated_clk (wdata_hi_clk)
  );

  always @(posedge wdata_lo_clk) begin
    wdata_lo_q <= apb_pwdata;
  end

  always @(posedge wdata_hi_clk) begin
    wdata_hi_q <= apb_pwdata;
  end

  // HOLD REGISTERS OF THE CROSSING
  // They have no reset, because core_clk reads them while the request is up
  // whichever domain is reset meanwhile.
  pcl_clock_gate u_issue_gate (
    .clk       (pclk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always @(posedge issue_clk) begin
    hold_table_q <= is_cmd;
    hold_write_q <= is_cmd ? apb_pwdata[24] : apb_pwrite;
    hold_reg_q <= word[2:0];
    hold_data_q <= {wdata_hi_q, is_cmd ? wdata_lo_q : apb_pwdata};
  end

  pcl_clock_gate u_cmd_gate (
    .clk       (pclk),
    .enable    (issue & is_cmd),
    .scan_en   (scan_en),
    .gated_clk (cmd_clk)
  );

  always @(posedge cmd_clk) begin
    tbl_cmd_q <= {apb_pwdata[24], apb_pwdata[20:16], apb_pwdata[14:0]};
  end

  // TABLE READ DATA
  assign table_read_done = reply & hold_table_q & ~hold_write_q & ~reply_error;

  pcl_clock_gate u_rdata_gate (
    .clk       (pclk),
    .enable    (table_read_done),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    tbl_rdata_q <= reply_data;
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign cross_req = req_q;
  assign hold_table = hold_table_q;
  assign hold_write = hold_write_q;
  assign hold_reg = hold_reg_q;
  assign hold_index = tbl_cmd_q[11:0];
  assign hold_ram = tbl_cmd_q[14:12];
  assign hold_mask = tbl_cmd_q[18:15];
  assign hold_rule = tbl_cmd_q[19];
  assign hold_data = hold_data_q;

endmodule
