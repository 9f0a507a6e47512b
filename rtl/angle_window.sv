module angle_window (
  input  logic              clk,
  input  logic [3:0]        outer_select,
  input  logic              guard_half,
  input  logic [15:0][23:0] outer_sum,
  input  logic [15:0][19:0] guard_sum,
  output logic [15:0][26:0] noise
);

  // running sums inside each group of four angles
  // each register is only as wide as its sum, since synthesis keeps every register bit, zeros too.
  logic [15:0][25:0] partial;
  logic [15:0][19:0] guard_q;

  for (genvar k = 0; k < 4; k++) begin : g_group
    logic [23:0] one_q;
    logic [24:0] two_q;
    logic [25:0] three_q;
    logic [25:0] four_q;

    always_ff @(posedge clk) begin
      one_q <= outer_sum[4*k];
      two_q <= 25'(outer_sum[4*k]) + 25'(outer_sum[4*k+1]);
      three_q <= 26'(outer_sum[4*k]) + 26'(outer_sum[4*k+1]) + 26'(outer_sum[4*k+2]);
      four_q <= 26'(outer_sum[4*k]) + 26'(outer_sum[4*k+1]) + 26'(outer_sum[4*k+2])
                + 26'(outer_sum[4*k+3]);
    end

    assign partial[4*k] = 26'(one_q);
    assign partial[4*k+1] = 26'(two_q);
    assign partial[4*k+2] = three_q;
    assign partial[4*k+3] = four_q;
  end

  always_ff @(posedge clk) begin
    guard_q <= guard_sum;
  end

  // prefix sums over angle
  // prefix[i] holds the sum of angles 0 to i, modulo 2^27. Only differences are used, and every
  // window sum fits in 27 bits, so the wrap never reaches a result.
  logic [15:0][26:0] prefix;
  logic [23:0]       first_q;
  logic [24:0]       second_q;
  logic [25:0]       third_q;
  logic [25:0]       fourth_q;
  logic [15:4][26:0] prefix_q;

  always_ff @(posedge clk) begin
    first_q <= 24'(partial[0]);
    second_q <= 25'(partial[1]);
    third_q <= partial[2];
    fourth_q <= partial[3];
    for (int j = 0; j < 4; j++) begin
      prefix_q[4+j] <= 27'(partial[4+j]) + 27'(partial[3]);
      prefix_q[8+j] <= 27'(partial[8+j]) + 27'(partial[3]) + 27'(partial[7]);
      prefix_q[12+j] <= 27'(partial[12+j]) + 27'(partial[3]) + 27'(partial[7])
                        + 27'(partial[11]);
    end
  end

  assign prefix[0] = 27'(first_q);
  assign prefix[1] = 27'(second_q);
  assign prefix[2] = 27'(third_q);
  assign prefix[3] = 27'(fourth_q);
  assign prefix[15:4] = prefix_q;

  // guard box along angle
  // the box is summed beside the prefixes, so the last stage subtracts it as one operand.
  // guard_half changes with a tile's first position, a cycle before that position gets here.
  logic [15:0][19:0] guard_below;
  logic [15:0][19:0] guard_above;
  logic [15:0][21:0] guard_box_q;

  always_comb begin
    for (int a = 0; a < 16; a++) begin
      guard_below[a] = '0;
      guard_above[a] = '0;
      if (guard_half && a > 0) begin
        guard_below[a] = guard_q[a-1];
      end
      if (guard_half && a < 15) begin
        guard_above[a] = guard_q[a+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 16; a++) begin
      guard_box_q[a] <= 22'(guard_q[a]) + 22'(guard_below[a]) + 22'(guard_above[a]);
    end
  end

  // window ends
  // the window of angle a runs from a-Ha to a+Ha. Its sum is prefix[a+Ha] - prefix[a-Ha-1], with
  // prefix[-1] = 0. Angle a is tested only while Ha <= min(a, 15-a), so larger Ha reuse the widest
  // legal window of that angle and the selects near the ends shrink. Ha comes one-hot, decoded
  // after the settings are taken and before the tile's first position reaches this stage.
  logic [15:0][26:0] window_high;
  logic [15:0][26:0] window_low;

  always_comb begin
    for (int a = 0; a < 16; a++) begin
      int   widest;
      logic chosen;
      widest = a < 15 - a ? a : 15 - a;
      widest = widest < 3 ? widest : 3;
      window_high[a] = '0;
      window_low[a] = '0;
      for (int h = 0; h <= widest; h++) begin
        chosen = h < widest ? outer_select[h] : |(outer_select >> h);
        window_high[a] = window_high[a] | ({27{chosen}} & prefix[a+h]);
        if (a - h - 1 >= 0) begin
          window_low[a] = window_low[a] | ({27{chosen}} & prefix[a-h-1]);
        end
      end
    end
  end

  // training sum: outer window less guard box
  always_ff @(posedge clk) begin
    for (int a = 0; a < 16; a++) begin
      noise[a] <= window_high[a] - window_low[a] - 27'(guard_box_q[a]);
    end
  end

endmodule
