// Top level of the Molokai-PCL packet classifier.
module pcl_top (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         pclk,
  input  wire         presetn,
  input  wire         hdr_valid,
  output wire         hdr_ready,
  input  wire [127:0] hdr_data,
  output wire         match_valid,
  input  wire         match_ready,
  output wire [63:0]  match_data,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [15:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // RESETS
  wire         core_reset;
  wire         apb_reset;

  // INGRESS AND DISPATCH
  wire         head_valid;
  wire [125:0] head_data;
  wire         head_take;
  wire [1:0]   alloc_lane;
  wire [2:0]   alloc_slot;
  wire [3:0]   in_valid;
  wire [383:0] in_key;
  wire [11:0]  in_slot;

  // SLOT TABLE
  wire [3:0]   any_free;
  wire [11:0]  free_index;
  wire [3:0]   lane_busy;
  wire [3:0]   empty_free;
  wire [11:0]  empty_free_slot;
  wire [3:0]   last_free;
  wire [11:0]  last_free_slot;
  wire [3:0]   check_lane;
  wire [5:0]   check_slot;
  wire [35:0]  check_info;
  wire [11:0]  tag_slot;
  wire [47:0]  tag;

  // RESULTS
  wire [3:0]   res_ready;
  wire [3:0]   order_push;
  wire [3:0]   order_bank;
  wire [3:0]   queue_valid0;
  wire [3:0]   queue_valid1;
  wire [59:0]  queue_head0;
  wire [59:0]  queue_head1;
  wire [3:0]   queue_pop0;
  wire [3:0]   queue_pop1;
  wire [3:0]   credit0;
  wire [3:0]   credit1;
  wire [1:0]   verdict_valid;
  wire [3:0]   verdict_lane;
  wire [47:0]  verdict;
  wire [3:0]   emit_valid;
  wire [131:0] emit_word;
  wire [3:0]   emit_pop;
  wire [3:0]   pending;

  // CROSSING
  wire         cross_req;
  wire         cross_ack;
  wire         hold_table;
  wire         hold_write;
  wire [2:0]   hold_reg;
  wire [11:0]  hold_index;
  wire [2:0]   hold_ram;
  wire [3:0]   hold_mask;
  wire         hold_rule;
  wire [63:0]  hold_data;
  wire [63:0]  reply_data;
  wire         reply_error;

  // CONTROL AND TABLE ACCESS
  wire         access_check;
  wire         access_table;
  wire         access_rule;
  wire         access_write;
  wire [2:0]   access_reg;
  wire [11:0]  access_index;
  wire [3:0]   access_mask;
  wire [4:0]   access_wdata;
  wire         access_accept;
  wire [31:0]  access_rdata;
  wire [3:0]   lane_enable;
  wire [3:0]   lane_rst_n;
  wire [3:0]   lane_offline;
  wire [3:2]   lane_isolate;
  wire [3:0]   lane_bist_mode;
  wire [3:0]   lane_bist_start;
  wire         top_bist_mode;
  wire         top_bist_start;
  wire [3:0]   tbl_valid;
  wire         tbl_write;
  wire [2:0]   tbl_ram;
  wire [7:0]   tbl_addr;
  wire [63:0]  tbl_wdata;
  wire         rule_take;
  wire [38:0]  rule_rdata;

  // TOP MBIST
  wire         bist_ce;
  wire         bist_we;
  wire [10:0]  bist_addr;
  wire         bist_data;
  wire         top_bist_done;
  wire         top_bist_fail;
  wire [77:0]  bank_rdata;

  // LANE OUTPUTS AS DRIVEN
  wire [3:0]   raw_in_ready;
  wire [3:0]   raw_res_valid;
  wire [47:0]  raw_res_id;
  wire [11:0]  raw_res_slot;
  wire [3:0]   raw_res_last;
  wire [3:0]   raw_res_empty;
  wire [11:0]  raw_res_empty_slot;
  wire [3:0]   raw_lane_idle;
  wire [255:0] raw_tbl_rdata;
  wire [3:0]   raw_tbl_done;
  wire [3:0]   raw_bist_done;
  wire [3:0]   raw_bist_fail;
  wire [31:0]  raw_scan_out;

  // LANE OUTPUTS AS USED, AFTER THE CLAMPS OF LANES 2 AND 3
  wire [3:0]   seen_in_ready;
  wire [3:0]   seen_res_valid;
  wire [47:0]  seen_res_id;
  wire [11:0]  seen_res_slot;
  wire [3:0]   seen_res_last;
  wire [3:0]   seen_res_empty;
  wire [11:0]  seen_res_empty_slot;
  wire [3:0]   seen_lane_idle;
  wire [255:0] seen_tbl_rdata;
  wire [3:0]   seen_tbl_done;
  wire [3:0]   seen_bist_done;
  wire [3:0]   seen_bist_fail;
  wire [31:0]  seen_scan_out;

  // RESET SYNCHRONISERS
  pcl_reset_sync u_core_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .reset     (core_reset)
  );

  pcl_reset_sync u_apb_reset (
    .clk       (pclk),
    .raw_rst_n (presetn),
    .reset     (apb_reset)
  );

  // INGRESS
  pcl_ingress u_ingress (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .hdr_valid  (hdr_valid),
    .hdr_ready  (hdr_ready),
    .hdr_data   (hdr_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_take  (head_take)
  );

  // DISPATCH
  pcl_dispatch u_dispatch (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_key        (head_data[95:0]),
    .head_take       (head_take),
    .lane_enable     (lane_enable),
    .lane_offline    (lane_offline),
    .slot_any_free   (any_free),
    .slot_free_index (free_index),
    .alloc_lane      (alloc_lane),
    .alloc_slot      (alloc_slot),
    .in_ready        (seen_in_ready),
    .in_valid        (in_valid),
    .in_key          (in_key),
    .in_slot         (in_slot)
  );

  // SLOT TABLE
  pcl_slot_table u_slot_table (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .alloc_valid     (head_take),
    .alloc_lane      (alloc_lane),
    .alloc_slot      (alloc_slot),
    .alloc_info      (head_data[125:96]),
    .empty_free      (empty_free),
    .empty_free_slot (empty_free_slot),
    .last_free       (last_free),
    .last_free_slot  (last_free_slot),
    .any_free        (any_free),
    .free_index      (free_index),
    .lane_busy       (lane_busy),
    .check_lane      (check_lane),
    .check_slot      (check_slot),
    .check_info      (check_info),
    .tag_slot        (tag_slot),
    .tag             (tag)
  );

  // RESULT PORTS AND RETIRE, ONE OF EACH A LANE
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_result
      wire [29:0] queue_head;
      wire [1:0]  queue_valid;
      wire [1:0]  credit;

      pcl_result_port u_result_port (
        .clk             (core_clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .res_valid       (seen_res_valid[i]),
        .res_id          (seen_res_id[i * 12 +: 12]),
        .res_slot        (seen_res_slot[i * 3 +: 3]),
        .res_last        (seen_res_last[i]),
        .res_empty       (seen_res_empty[i]),
        .res_empty_slot  (seen_res_empty_slot[i * 3 +: 3]),
        .res_ready       (res_ready[i]),
        .empty_free      (empty_free[i]),
        .empty_free_slot (empty_free_slot[i * 3 +: 3]),
        .order_push      (order_push[i]),
        .order_bank      (order_bank[i]),
        .queue_valid     (queue_valid),
        .queue_head      (queue_head),
        .queue_pop       ({queue_pop1[i], queue_pop0[i]})
      );

      assign queue_valid0[i] = queue_valid[0];
      assign queue_valid1[i] = queue_valid[1];
      assign queue_head0[i * 15 +: 15] = queue_head[14:0];
      assign queue_head1[i * 15 +: 15] = queue_head[29:15];

      pcl_retire u_retire (
        .clk           (core_clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .order_push    (order_push[i]),
        .order_bank    (order_bank[i]),
        .issue         ({queue_pop1[i], queue_pop0[i]}),
        .credit        (credit),
        .verdict_write ({verdict_valid[1] & (verdict_lane[3:2] == i), verdict_valid[0] & (verdict_lane[1:0] == i)}),
        .verdict0      (verdict[23:0]),
        .verdict1      (verdict[47:24]),
        .tag_slot      (tag_slot[i * 3 +: 3]),
        .tag           (tag[i * 12 +: 12]),
        .free_valid    (last_free[i]),
        .free_slot     (last_free_slot[i * 3 +: 3]),
        .emit_valid    (emit_valid[i]),
        .emit_word     (emit_word[i * 33 +: 33]),
        .emit_pop      (emit_pop[i]),
        .pending       (pending[i])
      );

      assign credit0[i] = credit[0];
      assign credit1[i] = credit[1];
    end
  endgenerate

  // RULE CHECK
  pcl_rule_check u_rule_check (
    .clk           (core_clk),
    .reset         (core_reset),
    .queue_valid0  (queue_valid0),
    .queue_valid1  (queue_valid1),
    .queue_head0   (queue_head0),
    .queue_head1   (queue_head1),
    .credit0       (credit0),
    .credit1       (credit1),
    .queue_pop0    (queue_pop0),
    .queue_pop1    (queue_pop1),
    .check_lane    (check_lane),
    .check_slot    (check_slot),
    .check_info    (check_info),
    .verdict_valid (verdict_valid),
    .verdict_lane  (verdict_lane),
    .verdict       (verdict),
    .rule_take     (rule_take),
    .rule_write    (access_write),
    .rule_id       (access_index),
    .rule_wdata    (tbl_wdata[38:0]),
    .rule_rdata    (rule_rdata),
    .bist_sel      (top_bist_mode),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    ({39{bist_data}}),
    .bank_rdata    (bank_rdata)
  );

  // MATCH OUTPUT
  pcl_match_output u_match_output (
    .clk         (core_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .emit_valid  (emit_valid),
    .emit_word   (emit_word),
    .emit_pop    (emit_pop),
    .match_valid (match_valid),
    .match_ready (match_ready),
    .match_data  (match_data)
  );

  // APB AND TABLE LOADER
  pcl_apb u_apb (
    .pclk        (pclk),
    .reset       (apb_reset),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .cross_req   (cross_req),
    .cross_ack   (cross_ack),
    .hold_table  (hold_table),
    .hold_write  (hold_write),
    .hold_reg    (hold_reg),
    .hold_index  (hold_index),
    .hold_ram    (hold_ram),
    .hold_mask   (hold_mask),
    .hold_rule   (hold_rule),
    .hold_data   (hold_data),
    .reply_data  (reply_data),
    .reply_error (reply_error)
  );

  pcl_table_loader u_table_loader (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .cross_req     (cross_req),
    .cross_ack     (cross_ack),
    .hold_table    (hold_table),
    .hold_write    (hold_write),
    .hold_reg      (hold_reg),
    .hold_index    (hold_index),
    .hold_ram      (hold_ram),
    .hold_mask     (hold_mask),
    .hold_rule     (hold_rule),
    .hold_data     (hold_data),
    .reply_data    (reply_data),
    .reply_error   (reply_error),
    .access_check  (access_check),
    .access_table  (access_table),
    .access_rule   (access_rule),
    .access_write  (access_write),
    .access_reg    (access_reg),
    .access_index  (access_index),
    .access_mask   (access_mask),
    .access_wdata  (access_wdata),
    .access_accept (access_accept),
    .access_rdata  (access_rdata),
    .tbl_valid     (tbl_valid),
    .tbl_write     (tbl_write),
    .tbl_ram       (tbl_ram),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_done      (seen_tbl_done),
    .tbl_rdata     (seen_tbl_rdata),
    .rule_take     (rule_take),
    .rule_rdata    (rule_rdata)
  );

  // ALWAYS-ON CONTROL
  pcl_control u_control (
    .clk               (core_clk),
    .reset             (core_reset),
    .access_check      (access_check),
    .access_table      (access_table),
    .access_rule       (access_rule),
    .access_write      (access_write),
    .access_reg        (access_reg),
    .access_index_high (access_index[11:8]),
    .access_mask       (access_mask),
    .access_wdata      (access_wdata),
    .access_accept     (access_accept),
    .access_rdata      (access_rdata),
    .lane_idle         (seen_lane_idle),
    .lane_bist_done    (seen_bist_done),
    .lane_bist_fail    (seen_bist_fail),
    .lane_busy         (lane_busy),
    .results_pending   (pending != 4'd0),
    .top_bist_done     (top_bist_done),
    .top_bist_fail     (top_bist_fail),
    .lane_enable       (lane_enable),
    .lane_rst_n        (lane_rst_n),
    .lane_offline      (lane_offline),
    .lane_isolate      (lane_isolate),
    .lane_bist_mode    (lane_bist_mode),
    .lane_bist_start   (lane_bist_start),
    .top_bist_mode     (top_bist_mode),
    .top_bist_start    (top_bist_start)
  );

  // TOP MBIST
  pcl_top_bist u_top_bist (
    .clk        (core_clk),
    .reset      (core_reset),
    .start      (top_bist_start),
    .bank_rdata (bank_rdata),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .done       (top_bist_done),
    .fail       (top_bist_fail)
  );

  // LANES
  // Scan chain k runs through lanes 0 to 3 in turn. The top's own segment
  // is stitched behind them after placement.
  pcl_lane u_lane0 (
    .core_clk       (core_clk),
    .lane_rst_n     (lane_rst_n[0]),
    .in_valid       (in_valid[0]),
    .in_ready       (raw_in_ready[0]),
    .in_key         (in_key[95:0]),
    .in_slot        (in_slot[2:0]),
    .res_valid      (raw_res_valid[0]),
    .res_ready      (res_ready[0]),
    .res_id         (raw_res_id[11:0]),
    .res_slot       (raw_res_slot[2:0]),
    .res_last       (raw_res_last[0]),
    .res_empty      (raw_res_empty[0]),
    .res_empty_slot (raw_res_empty_slot[2:0]),
    .lane_idle      (raw_lane_idle[0]),
    .tbl_valid      (tbl_valid[0]),
    .tbl_write      (tbl_write),
    .tbl_ram        (tbl_ram),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_rdata      (raw_tbl_rdata[63:0]),
    .tbl_done       (raw_tbl_done[0]),
    .bist_mode      (lane_bist_mode[0]),
    .bist_start     (lane_bist_start[0]),
    .bist_done      (raw_bist_done[0]),
    .bist_fail      (raw_bist_fail[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (raw_scan_out[7:0])
  );

  pcl_lane u_lane1 (
    .core_clk       (core_clk),
    .lane_rst_n     (lane_rst_n[1]),
    .in_valid       (in_valid[1]),
    .in_ready       (raw_in_ready[1]),
    .in_key         (in_key[191:96]),
    .in_slot        (in_slot[5:3]),
    .res_valid      (raw_res_valid[1]),
    .res_ready      (res_ready[1]),
    .res_id         (raw_res_id[23:12]),
    .res_slot       (raw_res_slot[5:3]),
    .res_last       (raw_res_last[1]),
    .res_empty      (raw_res_empty[1]),
    .res_empty_slot (raw_res_empty_slot[5:3]),
    .lane_idle      (raw_lane_idle[1]),
    .tbl_valid      (tbl_valid[1]),
    .tbl_write      (tbl_write),
    .tbl_ram        (tbl_ram),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_rdata      (raw_tbl_rdata[127:64]),
    .tbl_done       (raw_tbl_done[1]),
    .bist_mode      (lane_bist_mode[1]),
    .bist_start     (lane_bist_start[1]),
    .bist_done      (raw_bist_done[1]),
    .bist_fail      (raw_bist_fail[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (seen_scan_out[7:0]),
    .scan_out       (raw_scan_out[15:8])
  );

  pcl_lane u_lane2 (
    .core_clk       (core_clk),
    .lane_rst_n     (lane_rst_n[2]),
    .in_valid       (in_valid[2]),
    .in_ready       (raw_in_ready[2]),
    .in_key         (in_key[287:192]),
    .in_slot        (in_slot[8:6]),
    .res_valid      (raw_res_valid[2]),
    .res_ready      (res_ready[2]),
    .res_id         (raw_res_id[35:24]),
    .res_slot       (raw_res_slot[8:6]),
    .res_last       (raw_res_last[2]),
    .res_empty      (raw_res_empty[2]),
    .res_empty_slot (raw_res_empty_slot[8:6]),
    .lane_idle      (raw_lane_idle[2]),
    .tbl_valid      (tbl_valid[2]),
    .tbl_write      (tbl_write),
    .tbl_ram        (tbl_ram),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_rdata      (raw_tbl_rdata[191:128]),
    .tbl_done       (raw_tbl_done[2]),
    .bist_mode      (lane_bist_mode[2]),
    .bist_start     (lane_bist_start[2]),
    .bist_done      (raw_bist_done[2]),
    .bist_fail      (raw_bist_fail[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (seen_scan_out[15:8]),
    .scan_out       (raw_scan_out[23:16])
  );

  pcl_lane u_lane3 (
    .core_clk       (core_clk),
    .lane_rst_n     (lane_rst_n[3]),
    .in_valid       (in_valid[3]),
    .in_ready       (raw_in_ready[3]),
    .in_key         (in_key[383:288]),
    .in_slot        (in_slot[11:9]),
    .res_valid      (raw_res_valid[3]),
    .res_ready      (res_ready[3]),
    .res_id         (raw_res_id[47:36]),
    .res_slot       (raw_res_slot[11:9]),
    .res_last       (raw_res_last[3]),
    .res_empty      (raw_res_empty[3]),
    .res_empty_slot (raw_res_empty_slot[11:9]),
    .lane_idle      (raw_lane_idle[3]),
    .tbl_valid      (tbl_valid[3]),
    .tbl_write      (tbl_write),
    .tbl_ram        (tbl_ram),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_rdata      (raw_tbl_rdata[255:192]),
    .tbl_done       (raw_tbl_done[3]),
    .bist_mode      (lane_bist_mode[3]),
    .bist_start     (lane_bist_start[3]),
    .bist_done      (raw_bist_done[3]),
    .bist_fail      (raw_bist_fail[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (seen_scan_out[23:16]),
    .scan_out       (raw_scan_out[31:24])
  );

  // LANES 0 AND 1 ARE ALWAYS ON
  assign seen_in_ready[1:0] = raw_in_ready[1:0];
  assign seen_res_valid[1:0] = raw_res_valid[1:0];
  assign seen_res_id[23:0] = raw_res_id[23:0];
  assign seen_res_slot[5:0] = raw_res_slot[5:0];
  assign seen_res_last[1:0] = raw_res_last[1:0];
  assign seen_res_empty[1:0] = raw_res_empty[1:0];
  assign seen_res_empty_slot[5:0] = raw_res_empty_slot[5:0];
  assign seen_lane_idle[1:0] = raw_lane_idle[1:0];
  assign seen_tbl_rdata[127:0] = raw_tbl_rdata[127:0];
  assign seen_tbl_done[1:0] = raw_tbl_done[1:0];
  assign seen_bist_done[1:0] = raw_bist_done[1:0];
  assign seen_bist_fail[1:0] = raw_bist_fail[1:0];
  assign seen_scan_out[15:0] = raw_scan_out[15:0];

  // ISOLATION CLAMPS OF LANES 2 AND 3
  pcl_lane_clamp u_clamp2 (
    .isolate                (lane_isolate[2]),
    .test_mode              (test_mode),
    .in_ready               (raw_in_ready[2]),
    .res_valid              (raw_res_valid[2]),
    .res_id                 (raw_res_id[35:24]),
    .res_slot               (raw_res_slot[8:6]),
    .res_last               (raw_res_last[2]),
    .res_empty              (raw_res_empty[2]),
    .res_empty_slot         (raw_res_empty_slot[8:6]),
    .lane_idle              (raw_lane_idle[2]),
    .tbl_rdata              (raw_tbl_rdata[191:128]),
    .tbl_done               (raw_tbl_done[2]),
    .bist_done              (raw_bist_done[2]),
    .bist_fail              (raw_bist_fail[2]),
    .scan_out               (raw_scan_out[23:16]),
    .in_ready_clamped       (seen_in_ready[2]),
    .res_valid_clamped      (seen_res_valid[2]),
    .res_id_clamped         (seen_res_id[35:24]),
    .res_slot_clamped       (seen_res_slot[8:6]),
    .res_last_clamped       (seen_res_last[2]),
    .res_empty_clamped      (seen_res_empty[2]),
    .res_empty_slot_clamped (seen_res_empty_slot[8:6]),
    .lane_idle_clamped      (seen_lane_idle[2]),
    .tbl_rdata_clamped      (seen_tbl_rdata[191:128]),
    .tbl_done_clamped       (seen_tbl_done[2]),
    .bist_done_clamped      (seen_bist_done[2]),
    .bist_fail_clamped      (seen_bist_fail[2]),
    .scan_out_clamped       (seen_scan_out[23:16])
  );

  pcl_lane_clamp u_clamp3 (
    .isolate                (lane_isolate[3]),
    .test_mode              (test_mode),
    .in_ready               (raw_in_ready[3]),
    .res_valid              (raw_res_valid[3]),
    .res_id                 (raw_res_id[47:36]),
    .res_slot               (raw_res_slot[11:9]),
    .res_last               (raw_res_last[3]),
    .res_empty              (raw_res_empty[3]),
    .res_empty_slot         (raw_res_empty_slot[11:9]),
    .lane_idle              (raw_lane_idle[3]),
    .tbl_rdata              (raw_tbl_rdata[255:192]),
    .tbl_done               (raw_tbl_done[3]),
    .bist_done              (raw_bist_done[3]),
    .bist_fail              (raw_bist_fail[3]),
    .scan_out               (raw_scan_out[31:24]),
    .in_ready_clamped       (seen_in_ready[3]),
    .res_valid_clamped      (seen_res_valid[3]),
    .res_id_clamped         (seen_res_id[47:36]),
    .res_slot_clamped       (seen_res_slot[11:9]),
    .res_last_clamped       (seen_res_last[3]),
    .res_empty_clamped      (seen_res_empty[3]),
    .res_empty_slot_clamped (seen_res_empty_slot[11:9]),
    .lane_idle_clamped      (seen_lane_idle[3]),
    .tbl_rdata_clamped      (seen_tbl_rdata[255:192]),
    .tbl_done_clamped       (seen_tbl_done[3]),
    .bist_done_clamped      (seen_bist_done[3]),
    .bist_fail_clamped      (seen_bist_fail[3]),
    .scan_out_clamped       (seen_scan_out[31:24])
  );

  assign scan_out = seen_scan_out[31:24];

endmodule
