module intersect01_order #(
  parameter K = 5
) (
  input  wire            clk,
  input  wire            reset,
  input  wire            walk_finish,
  input  wire [7:0]      command_addr0,
  input  wire [3:0]      command_words0,
  input  wire [7:0]      command_addr1,
  input  wire [3:0]      command_words1,
  input  wire [3:0]      ram_count0,
  input  wire [12*K-1:0] ram_ids0,
  input  wire [3:0]      ram_count1,
  input  wire [12*K-1:0] ram_ids1,
  input  wire            room
);

  reg  [3:0]      walk_ptr;
  reg  [3:0]      fetch_ptr0;
  reg  [3:0]      fetch_ptr1;
  wire            take0;
  wire            take1;
  wire            ram_ce0;
  wire            ram_ce1;
  wire [7:0]      ram_addr0;
  wire [7:0]      ram_addr1;
  wire            a_valid;
  wire            a_end;
  wire [K-1:0]    a_mask;
  wire [12*K-1:0] a_ids;
  wire [11:0]     a_last;
  wire            a_load;
  wire [11:0]     a_next_last;
  wire            a_pop;
  wire            b_valid;
  wire            b_end;
  wire [K-1:0]    b_mask;
  wire [12*K-1:0] b_ids;
  wire [11:0]     b_last;
  wire            b_load;
  wire [11:0]     b_next_last;
  wire            b_pop;
  wire            push;
  wire            push_end;
  wire [K-1:0]    push_mask;
  wire [12*K-1:0] push_ids;

  // COMMAND POINTERS
  // As in the context table, both fields see one walk pointer and each field
  // takes commands with its own pointer. The command words are free.
  always @(posedge clk) begin
    if (reset) begin
      walk_ptr <= 4'd0;
      fetch_ptr0 <= 4'd0;
      fetch_ptr1 <= 4'd0;
    end else begin
      if (walk_finish) begin
        walk_ptr <= walk_ptr + 4'd1;
      end
      if (take0) begin
        fetch_ptr0 <= fetch_ptr0 + 4'd1;
      end
      if (take1) begin
        fetch_ptr1 <= fetch_ptr1 + 4'd1;
      end
    end
  end

  // FIELDS 0 AND 1
  pcl_fetcher #(
    .K         (K),
    .ADDR_BITS (2)
  ) u_fetcher0 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .command_valid (fetch_ptr0 != walk_ptr),
    .command_addr  (command_addr0),
    .command_words (command_words0),
    .command_take  (take0),
    .table_select  (1'b0),
    .table_addr    (8'd0),
    .ram_ce        (ram_ce0),
    .ram_addr      (ram_addr0),
    .ram_count     (ram_count0),
    .ram_ids       (ram_ids0),
    .pop           (a_pop),
    .head_valid    (a_valid),
    .head_end      (a_end),
    .head_mask     (a_mask),
    .head_ids      (a_ids),
    .head_last     (a_last),
    .head_load     (a_load),
    .next_last     (a_next_last)
  );

  pcl_fetcher #(
    .K         (K),
    .ADDR_BITS (2)
  ) u_fetcher1 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .command_valid (fetch_ptr1 != walk_ptr),
    .command_addr  (command_addr1),
    .command_words (command_words1),
    .command_take  (take1),
    .table_select  (1'b0),
    .table_addr    (8'd0),
    .ram_ce        (ram_ce1),
    .ram_addr      (ram_addr1),
    .ram_count     (ram_count1),
    .ram_ids       (ram_ids1),
    .pop           (b_pop),
    .head_valid    (b_valid),
    .head_end      (b_end),
    .head_mask     (b_mask),
    .head_ids      (b_ids),
    .head_last     (b_last),
    .head_load     (b_load),
    .next_last     (b_next_last)
  );

  pcl_intersect #(
    .K (K)
  ) u_intersect01 (
    .clk         (clk),
    .reset       (reset),
    .a_valid     (a_valid),
    .a_end       (a_end),
    .a_mask      (a_mask),
    .a_ids       (a_ids),
    .a_last      (a_last),
    .a_load      (a_load),
    .a_next_last (a_next_last),
    .a_pop       (a_pop),
    .b_valid     (b_valid),
    .b_end       (b_end),
    .b_mask      (b_mask),
    .b_ids       (b_ids),
    .b_last      (b_last),
    .b_load      (b_load),
    .b_next_last (b_next_last),
    .b_pop       (b_pop),
    .room        (room),
    .push        (push),
    .push_end    (push_end),
    .push_mask   (push_mask),
    .push_ids    (push_ids)
  );

  // STEP END
  // A step pops at least one side, so the unit's step_end is rebuilt here
  // from its ports.
  reg step_end;

  always @(posedge clk) begin
    step_end <= !reset && (a_pop || b_pop) && a_end && b_end;
  end

  // ENVIRONMENT
  // Reset covers the first two edges. The walk pointer never laps a fetch
  // pointer, which holds in the lane because at most eight headers are in it.
  reg [1:0] edges = 2'd0;
  wire started = edges == 2'd2;

  always @(posedge clk) begin
    if (!started) begin
      edges <= edges + 2'd1;
      assume (reset);
    end
    if (walk_finish) begin
      assume (walk_ptr + 4'd1 != fetch_ptr0);
      assume (walk_ptr + 4'd1 != fetch_ptr1);
    end
  end

  // FIELD 1 NEVER LATE
  always @(posedge clk) begin
    if (started) begin
      assert (!(a_valid && room && !step_end && !b_valid));
    end
  end

endmodule
