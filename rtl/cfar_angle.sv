module cfar_angle #(
  parameter int CELLS_PER_CYCLE = cfar_sizing::CELLS_PER_CYCLE
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]                  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]                  scan_out,
  input  logic                         sum0_valid,
  input  logic [60*CELLS_PER_CYCLE-1:0] sum0_data,
  input  logic                         sum1_valid,
  input  logic [60*CELLS_PER_CYCLE-1:0] sum1_data,
  input  logic                         sum2_valid,
  input  logic [60*CELLS_PER_CYCLE-1:0] sum2_data,
  input  logic                         sum3_valid,
  input  logic [60*CELLS_PER_CYCLE-1:0] sum3_data,
  input  logic [2:0]                   cfg_hr,
  input  logic [2:0]                   cfg_hd,
  input  logic                         cfg_ga,
  input  logic [1:0]                   cfg_ha,
  input  logic [11:0]                  cfg_thr,
  input  logic [11:0]                  cfg_off,
  input  logic [11:0]                  cfg_ntrain_log,
  input  logic [4:0]                   cfg_seq,
  input  logic                         stat_valid,
  input  logic [4:0]                   stat_index,
  input  logic [15:0]                  stat_flags,
  input  logic [11:0]                  stat_mean,
  output logic                         rec_valid,
  output logic [45:0]                  rec_data,
  output logic                         rec_last,
  input  logic                         rec_ready
);

  localparam int P = CELLS_PER_CYCLE;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // reset pin register
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // input registers
  logic [3:0]              sum_valid_q;
  logic [3:0][60*P-1:0]    sum_data_q;
  logic                    stat_valid_q;
  logic [4:0]              stat_index_q;
  logic [15:0]             stat_flags_q;
  logic [11:0]             stat_mean_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      sum_valid_q <= '0;
      stat_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= {sum3_valid, sum2_valid, sum1_valid, sum0_valid};
      stat_valid_q <= stat_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_data_q <= {sum3_data, sum2_data, sum1_data, sum0_data};
    stat_index_q <= stat_index;
    stat_flags_q <= stat_flags;
    stat_mean_q <= stat_mean;
  end

  // The checks start eight cycles after a reset ends: before the first reset the state is
  // arbitrary, and a random start can pulse this partition's reset alone while the links
  // in front of it still hold random valid bits, until the real reset arrives. The
  // counter feeds nothing but the assertion, so synthesis removes it.
  logic       checks_armed = 1'b0;
  logic [3:0] checks_wait = 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      checks_armed <= 1'b1;
      checks_wait <= 4'd8;
    end else if (checks_wait != 4'd0) begin
      checks_wait <= checks_wait - 4'd1;
    end
  end

  // the four lanes start together and their links have equal latency, so one valid bit stands for all.
  always_ff @(posedge clk) begin
    if (checks_armed && reset_n_q && checks_wait == 4'd0) begin
      assert (sum_valid_q == '0 || sum_valid_q == '1);
    end
  end

  logic word_valid;

  assign word_valid = sum_valid_q[0];

  // position count
  // positions arrive in the lanes' order: entering row e (slowest) and range r.
  logic [10:0] position_q;
  logic        half_q;
  logic        position_valid;
  logic        first_word;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      position_q <= '0;
      half_q <= 1'b0;
    end else begin
      if (position_valid) begin
        position_q <= position_q + 1'b1;
      end
      if (word_valid && P == 2) begin
        half_q <= !half_q;
      end
    end
  end

  assign position_valid = word_valid && (P == 4 || half_q);
  assign first_word = word_valid && position_q == '0 && !half_q;

  // position assembly
  // at two cells a cycle the first word (planes 0 and 1 of each lane) waits in a gated register
  // and the position is complete with the second word.
  logic [3:0][4*60-1:0] position_word;

  if (P == 4) begin : g_full
    assign position_word = sum_data_q;
  end else begin : g_half
    logic                 hold_clock;
    logic [3:0][2*60-1:0] hold_q;

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (word_valid && !half_q),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      hold_q <= sum_data_q;
    end

    for (genvar k = 0; k < 4; k++) begin : g_lane
      assign position_word[k] = {sum_data_q[k], hold_q[k]};
    end
  end

  logic [15:0][23:0] outer_sum;
  logic [15:0][19:0] guard_sum;
  logic [15:0][15:0] cut_value;

  for (genvar a = 0; a < 16; a++) begin : g_unpack
    assign outer_sum[a] = position_word[a/4][60*(a%4)+36 +: 24];
    assign guard_sum[a] = position_word[a/4][60*(a%4)+16 +: 20];
    assign cut_value[a] = position_word[a/4][60*(a%4) +: 16];
  end

  // tile settings, taken with the first position
  logic       settings_clock;
  logic [2:0] range_half_q;
  logic [2:0] doppler_half_q;
  logic       angle_guard_q;
  logic [1:0] angle_half_q;
  logic [11:0] threshold_q;
  logic [11:0] offset_q;
  logic [11:0] training_log_q;
  logic [4:0] sequence_q;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (first_word),
    .test_enable (scan_en),
    .gated_clk   (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    range_half_q <= cfg_hr;
    doppler_half_q <= cfg_hd;
    angle_guard_q <= cfg_ga;
    angle_half_q <= cfg_ha;
    threshold_q <= cfg_thr;
    offset_q <= cfg_off;
    training_log_q <= cfg_ntrain_log;
    sequence_q <= cfg_seq;
  end

  // statistics
  logic [4:0]        flag_row;
  logic [15:0]       row_flags;
  logic [15:0][11:0] plane_mean;

  angle_stats u_stats (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (stat_valid_q),
    .write_index (stat_index_q),
    .write_flags (stat_flags_q),
    .write_mean  (stat_mean_q),
    .row         (flag_row),
    .row_flags   (row_flags),
    .mean        (plane_mean)
  );

  // derived constants, refreshed the cycle after settings or statistics change
  logic                     derive_q;
  logic                     derived_clock;
  logic [15:0][12:0]        mean_bias_q;
  logic [14:0]              cut_bias_plain_q;
  logic [14:0]              cut_bias_flagged_q;
  logic [11:0]              estimate_bias_plain_q;
  logic [11:0]              estimate_bias_flagged_q;
  logic [15:0]              angle_inside_q;
  logic [3:0]               angle_select_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      derive_q <= 1'b0;
    end else begin
      derive_q <= first_word || stat_valid_q;
    end
  end

  clock_gate u_derived_gate (
    .clk         (clk),
    .enable      (derive_q),
    .test_enable (scan_en),
    .gated_clk   (derived_clock)
  );

  always_ff @(posedge derived_clock) begin
    for (int a = 0; a < 16; a++) begin
      mean_bias_q[a] <= 13'(plane_mean[a]) + 13'(training_log_q);
      angle_inside_q[a] <= a >= int'(angle_half_q) && a <= 15 - int'(angle_half_q);
    end
    angle_select_q <= 4'b0001 << angle_half_q;
    cut_bias_plain_q <= 15'(training_log_q) - 15'(threshold_q) + 15'd1;
    cut_bias_flagged_q <= 15'(training_log_q) - 15'(threshold_q) - 15'(offset_q) + 15'd1;
    estimate_bias_plain_q <= -training_log_q;
    estimate_bias_flagged_q <= offset_q - training_log_q;
  end

  // position pipeline
  // stage n holds the position whose words left the input register n cycles earlier. Range and row
  // are decoded in stage 2, after the settings of the tile's first position have been taken.
  logic [6:1]       stage_valid_q;
  logic [6:1]       stage_last_q;
  logic [10:0]      stage1_position_q;
  logic [6:2][5:0]  stage_range_q;
  logic [6:2][4:0]  stage_row_q;
  logic [6:2]       stage_tested_q;
  logic [5:0]       range_at_1;
  logic [4:0]       entering_at_1;

  assign range_at_1 = stage1_position_q[5:0];
  assign entering_at_1 = stage1_position_q[10:6];

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[5:1], position_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_last_q <= {stage_last_q[5:1], position_q == 11'd2047};
    stage1_position_q <= position_q;
    stage_range_q[2] <= range_at_1;
    stage_row_q[2] <= entering_at_1 - 5'(doppler_half_q);
    stage_tested_q[2] <= range_at_1 >= 6'(range_half_q)
                         && range_at_1 <= 6'd63 - 6'(range_half_q)
                         && entering_at_1 >= 5'(doppler_half_q) * 5'd2;
    for (int n = 3; n <= 6; n++) begin
      stage_range_q[n] <= stage_range_q[n-1];
      stage_row_q[n] <= stage_row_q[n-1];
      stage_tested_q[n] <= stage_tested_q[n-1];
    end
  end

  assign flag_row = stage_row_q[4];

  // window sums along angle, three cycles
  logic [15:0][26:0] noise;

  angle_window u_window (
    .clk          (clk),
    .outer_select (angle_select_q),
    .guard_half   (angle_guard_q),
    .outer_sum    (outer_sum),
    .guard_sum    (guard_sum),
    .noise        (noise)
  );

  // per-angle logs and comparisons
  logic [15:0]       cell_hit;
  logic [15:0][24:0] cell_fields;
  logic [15:0]       cell_estimate_top;

  for (genvar a = 0; a < 16; a++) begin : g_cell
    logic        floor_bit;
    logic        flag_bit;
    logic [11:0] cut_log;
    logic [11:0] estimate;

    angle_cell u_cell (
      .clk                   (clk),
      .cut                   (cut_value[a]),
      .noise                 (noise[a]),
      .row_flag              (row_flags[a]),
      .mean_bias             (mean_bias_q[a]),
      .cut_bias_plain        (cut_bias_plain_q),
      .cut_bias_flagged      (cut_bias_flagged_q),
      .estimate_bias_plain   (estimate_bias_plain_q),
      .estimate_bias_flagged (estimate_bias_flagged_q),
      .hit                   (cell_hit[a]),
      .floor_bit             (floor_bit),
      .flag_bit              (flag_bit),
      .cut_log               (cut_log),
      .estimate              (estimate)
    );

    assign cell_fields[a] = {flag_bit, floor_bit, estimate[10:0], cut_log};
    assign cell_estimate_top[a] = estimate[11];
  end

  // staging queue and record output
  logic [15:0] hit_mask;

  assign hit_mask = cell_hit & angle_inside_q & {16{stage_tested_q[6]}};

  angle_queue u_queue (
    .clk             (clk),
    .reset_n         (reset_n_q),
    .scan_en         (scan_en),
    .write_valid     (stage_valid_q[6]),
    .write_last      (stage_last_q[6]),
    .write_mask      (hit_mask),
    .write_fields    (cell_fields),
    .write_estimate_top (cell_estimate_top),
    .write_range     (stage_range_q[6]),
    .write_row       (stage_row_q[6]),
    .sequence_number (sequence_q),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_last        (rec_last),
    .rec_ready       (rec_ready)
  );

endmodule
