module angle_cell (
  input  logic               clk,
  input  logic [15:0]        cut,
  input  logic [26:0]        noise,
  input  logic               row_flag,
  input  logic [12:0]        mean_bias,
  input  logic [14:0]        cut_bias_plain,
  input  logic [14:0]        cut_bias_flagged,
  input  logic [11:0]        estimate_bias_plain,
  input  logic [11:0]        estimate_bias_flagged,
  output logic               hit,
  output logic               floor_bit,
  output logic               flag_bit,
  output logic [11:0]        cut_log,
  output logic [11:0]        estimate
);

  // cell under test in log2, two cycles after the input register
  logic [11:0] cut_log_2;

  cfar_log2 #(
    .WIDTH (16)
  ) u_cut_log (
    .clk       (clk),
    .value     (cut),
    .log_value (cut_log_2)
  );

  logic [11:0] cut_log_3;
  logic [11:0] cut_log_4;
  logic [11:0] cut_log_5;

  always_ff @(posedge clk) begin
    cut_log_3 <= cut_log_2;
    cut_log_4 <= cut_log_3;
    cut_log_5 <= cut_log_4;
  end

  // training sum in log2, two cycles after noise
  logic [11:0] noise_log;

  cfar_log2 #(
    .WIDTH (27)
  ) u_noise_log (
    .clk       (clk),
    .value     (noise),
    .log_value (noise_log)
  );

  // comparisons
  // with C = L(N) - threshold - offset + 1, the test Lc >= max(L(noise) - L(N), mean) + offset + threshold
  // becomes Lc + C > L(noise) and Lc + C > mean + L(N), so the estimate itself is only formed for
  // the record, one stage later. The 1 in C makes the strict compare hold at equality.
  // each test is the sign of one three-operand difference, so a single carry chain decides it.
  logic [14:0] cut_bias;
  logic [16:0] bias_wide;
  logic [16:0] noise_margin;
  logic [16:0] mean_margin;
  logic        below_mean;

  assign cut_bias = row_flag ? cut_bias_flagged : cut_bias_plain;
  assign bias_wide = {{2{cut_bias[14]}}, cut_bias};
  assign noise_margin = 17'(noise_log) - 17'(cut_log_5) - bias_wide;
  assign mean_margin = 17'(mean_bias) - 17'(cut_log_5) - bias_wide;
  assign below_mean = {1'b0, noise_log} < mean_bias;

  logic [11:0] floored_q;

  always_ff @(posedge clk) begin
    hit <= noise_margin[16] && mean_margin[16];
    floor_bit <= below_mean;
    floored_q <= below_mean ? mean_bias[11:0] : noise_log[11:0];
    flag_bit <= row_flag;
    cut_log <= cut_log_5;
  end

  // estimate with offset
  // a hit has estimate + threshold <= Lc <= 2048, so its estimate is at most 2048 and the 12 bits,
  // taken modulo 2^12, are the whole field. The record's limit of 4095 never applies.
  assign estimate = floored_q + (flag_bit ? estimate_bias_flagged : estimate_bias_plain);

endmodule
