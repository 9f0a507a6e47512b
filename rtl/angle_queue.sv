module angle_queue (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              write_valid,
  input  logic              write_last,
  input  logic [15:0]       write_mask,
  input  logic [15:0][24:0] write_fields,
  input  logic [15:0]       write_estimate_top,
  input  logic [5:0]        write_range,
  input  logic [4:0]        write_row,
  input  logic [4:0]        sequence_number,
  output logic              rec_valid,
  output logic [45:0]       rec_data,
  output logic              rec_last,
  input  logic              rec_ready
);

  localparam int DEPTH = 4;
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  // entry admission
  // a position with hits is written only if the queue holds fewer than DEPTH positions at the start
  // of its cycle, else all of its hits are dropped and counted. A position is held until its last
  // record has moved into the output register. A pop in the same cycle does not make room, so that
  // rec_ready never reaches the write enables.
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [POINTER_WIDTH:0]   count_q;
  logic                     occupied;
  logic                     full;
  logic                     accept;
  logic                     drop;

  assign occupied = |write_mask;
  assign full = count_q == (POINTER_WIDTH+1)'(DEPTH);
  assign accept = write_valid && occupied && !full;
  assign drop = write_valid && occupied && full;

  // entry storage
  logic [DEPTH-1:0][15:0]       mask_q;
  logic [DEPTH-1:0][15:0][24:0] fields_q;
  logic [DEPTH-1:0][15:0]       estimate_top_q;
  logic [DEPTH-1:0][5:0]        range_q;
  logic [DEPTH-1:0][4:0]        row_q;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_pointer_q == POINTER_WIDTH'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [15:0][24:0] entry_fields_q;
    logic [15:0]       entry_estimate_top_q;
    logic [5:0]        entry_range_q;
    logic [4:0]        entry_row_q;

    always_ff @(posedge entry_clock) begin
      entry_fields_q <= write_fields;
      entry_estimate_top_q <= write_estimate_top;
      entry_range_q <= write_range;
      entry_row_q <= write_row;
    end

    assign fields_q[e] = entry_fields_q;
    assign estimate_top_q[e] = entry_estimate_top_q;
    assign range_q[e] = entry_range_q;
    assign row_q[e] = entry_row_q;
  end

  // head position, lowest angle first
  logic [15:0]       head_mask;
  logic [15:0]       head_pick;
  logic [15:0]       head_rest;
  logic [15:0][24:0] head_fields;
  logic [24:0]       pick_fields;
  logic              pick_estimate_top;
  logic [3:0]        pick_angle;

  assign head_mask = mask_q[read_pointer_q];
  assign head_pick = head_mask & (~head_mask + 16'd1);
  assign head_rest = head_mask & ~head_pick;
  assign head_fields = fields_q[read_pointer_q];
  assign pick_estimate_top = |(head_pick & estimate_top_q[read_pointer_q]);

  always_comb begin
    pick_fields = '0;
    pick_angle = '0;
    for (int a = 0; a < 16; a++) begin
      if (head_pick[a]) begin
        pick_fields = pick_fields | head_fields[a];
        pick_angle = pick_angle | 4'(a);
      end
    end
  end

  // output register
  logic send_free;
  logic take;
  logic pop;
  logic close;
  logic tile_done_q;

  assign send_free = !rec_valid || rec_ready;
  assign take = send_free && count_q != '0;
  assign pop = take && head_rest == '0;
  assign close = send_free && tile_done_q && count_q == '0;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (accept && write_pointer_q == POINTER_WIDTH'(e)) begin
        mask_q[e] <= write_mask;
      end else if (take && read_pointer_q == POINTER_WIDTH'(e)) begin
        mask_q[e] <= head_rest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (accept) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      if (accept && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !accept) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // tile counts
  logic [15:0] sent_q;
  logic [15:0] dropped_q;
  logic [4:0]  drop_count_q;
  logic [4:0]  mask_count;
  logic        last_seen_q;
  logic        overflow_q;

  always_comb begin
    mask_count = '0;
    for (int a = 0; a < 16; a++) begin
      mask_count = mask_count + 5'(write_mask[a]);
    end
  end

  // the summary waits one cycle after the last position so that a drop of that position is counted.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent_q <= '0;
      dropped_q <= '0;
      drop_count_q <= '0;
      last_seen_q <= 1'b0;
      tile_done_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      drop_count_q <= drop ? mask_count : '0;
      last_seen_q <= write_valid && write_last;
      if (close) begin
        sent_q <= '0;
        dropped_q <= '0;
        tile_done_q <= 1'b0;
        overflow_q <= 1'b0;
      end else begin
        if (take) begin
          sent_q <= sent_q + 1'b1;
        end
        dropped_q <= dropped_q + 16'(drop_count_q);
        if (drop) begin
          overflow_q <= 1'b1;
        end
        if (last_seen_q) begin
          tile_done_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
    end else if (send_free) begin
      rec_valid <= take || close;
      rec_last <= close;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      rec_data <= {sequence_number, pick_fields[24:23], pick_estimate_top, pick_fields[22:0], pick_angle, row_q[read_pointer_q],
                   range_q[read_pointer_q]};
    end else if (close) begin
      rec_data <= {5'd0, overflow_q, 3'd0, dropped_q, sent_q, sequence_number};
    end
  end

endmodule
