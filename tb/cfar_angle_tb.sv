`timescale 1ns / 1ps

module cfar_angle_tb;

  localparam int P = cfar_sizing::CELLS_PER_CYCLE;
  localparam int POSITIONS = 2048;
  localparam int QUEUE_DEPTH = 4;
  // outer sum of a lane at the widest window, 15 x 15 cells of 65535
  localparam int LANE_OUTER_MAX = 225 * 65535;
  // stages between the input register and the queue write
  localparam int WRITE_DELAY = 6;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  period_ns = 0.937;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  // device under test
  logic                  scan_en = 1'b0;
  logic [19:0]           scan_in = '0;
  logic [19:0]           scan_out;
  logic [3:0]            sum_valid = '0;
  logic [3:0][60*P-1:0]  sum_data = '0;
  logic [1:0]            cfg_gr;
  logic [2:0]            cfg_hr;
  logic                  cfg_gd;
  logic [2:0]            cfg_hd;
  logic                  cfg_ga;
  logic [1:0]            cfg_ha;
  logic [11:0]           cfg_thr;
  logic [11:0]           cfg_off;
  logic [11:0]           cfg_ntrain_log;
  logic [4:0]            cfg_seq;
  logic                  stat_valid = 1'b0;
  logic [4:0]            stat_index = '0;
  logic [15:0]           stat_flags = '0;
  logic [11:0]           stat_mean = '0;
  logic                  rec_valid;
  logic [45:0]           rec_data;
  logic                  rec_last;
  logic                  rec_ready = 1'b0;

  cfar_angle dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sum0_valid     (sum_valid[0]),
    .sum0_data      (sum_data[0]),
    .sum1_valid     (sum_valid[1]),
    .sum1_data      (sum_data[1]),
    .sum2_valid     (sum_valid[2]),
    .sum2_data      (sum_data[2]),
    .sum3_valid     (sum_valid[3]),
    .sum3_data      (sum_data[3]),
    .cfg_hr         (cfg_hr),
    .cfg_hd         (cfg_hd),
    .cfg_ga         (cfg_ga),
    .cfg_ha         (cfg_ha),
    .cfg_thr        (cfg_thr),
    .cfg_off        (cfg_off),
    .cfg_ntrain_log (cfg_ntrain_log),
    .cfg_seq        (cfg_seq),
    .stat_valid     (stat_valid),
    .stat_index     (stat_index),
    .stat_flags     (stat_flags),
    .stat_mean      (stat_mean),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_last       (rec_last),
    .rec_ready      (rec_ready)
  );

  `include "tb/bench_random.svh"

  // ready has a generator of its own, so that the order in which processes wake never changes it
  int unsigned ready_state = 32'h6b43a9b5;

  function automatic int unsigned ready_below(int unsigned limit);
    ready_state ^= ready_state << 13;
    ready_state ^= ready_state >> 17;
    ready_state ^= ready_state << 5;
    return ready_state % limit;
  endfunction

  // a value whose leading one is spread evenly over 0..bits-1
  function automatic int unsigned random_log(int unsigned bits);
    int unsigned width;
    width = random_below(bits + 1);
    if (width == 0) begin
      return 0;
    end
    return (next_random() & ((32'd1 << width) - 1)) | (32'd1 << (width - 1));
  endfunction

  // arithmetic of the specification
  function automatic int log2_fixed(longint unsigned x);
    int correction[32] = '{1, 2, 4, 5, 6, 7, 8, 9, 10, 10, 10, 11, 11, 11, 11, 11,
                           11, 11, 10, 10, 9, 9, 8, 8, 7, 6, 5, 5, 4, 3, 2, 1};
    int lead;
    int mantissa;
    if (x == 0) begin
      return 0;
    end
    lead = 0;
    for (int i = 0; i < 40; i++) begin
      if (x[i]) begin
        lead = i;
      end
    end
    if (lead >= 7) begin
      mantissa = int'((x >> (lead - 7)) & 127);
    end else begin
      mantissa = int'((x << (7 - lead)) & 127);
    end
    return 128 * lead + mantissa + correction[mantissa >> 2];
  endfunction

  function automatic int decibel_to_log(int quarter_db);
    return (quarter_db * 10885 + 512) >> 10;
  endfunction

  // smallest 16-bit value whose log reaches limit, or 65536 when none does
  function automatic int smallest_reaching(int limit);
    int low;
    int high;
    int middle;
    low = 0;
    high = 65536;
    while (low < high) begin
      middle = (low + high) / 2;
      if (log2_fixed(longint'(middle)) >= limit) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    return low;
  endfunction

  // tile under test
  int gr;
  int tr;
  int hr;
  int gd;
  int td;
  int hd;
  int ga;
  int ta;
  int ha;
  int threshold;
  int offset;
  int training_log;
  int sequence_number;
  int plane_mean[16];
  bit [15:0] row_flags[32];
  int outer_value[POSITIONS][16];
  int guard_value[POSITIONS][16];
  int cut_value[POSITIONS][16];
  bit [15:0] expected_mask[POSITIONS];
  bit [45:0] expected_record[POSITIONS][16];
  int expected_hits = 0;

  // hits exactly at est + threshold, over the run
  int equality_hits = 0;
  int full_scale_zero = 0;
  int equality_full = 0;
  int equality_flagged = 0;
  int equality_floored = 0;
  int tile_equality[5];
  // noise sum that gives an estimate of 2,048 with a one-angle window
  longint full_noise = 0;

  string test_name = "basic";
  int    seed = 1;
  int    tile_count = 3;
  int    errors = 0;

  // scene levels, chosen per tile
  int noise_bits = 6;
  bit wide_scene = 1'b0;
  int ready_mode = 0;
  int gap_percent = 0;
  int least_hits = 100;
  int most_hits = 3000;

  task automatic choose_settings(int tile);
    gr = random_below(3);
    tr = 1 + random_below(7 - gr);
    gd = random_below(2);
    td = 1 + random_below(7 - gd);
    ga = random_below(2);
    ta = random_below(4 - ga);
    if (test_name == "limits") begin
      case (tile % 4)
        0: begin
          gr = 2;
          tr = 5;
          gd = 1;
          td = 6;
          ga = 1;
          ta = 2;
        end
        1: begin
          gr = 0;
          tr = 1;
          gd = 0;
          td = 1;
          ga = 0;
          ta = 0;
        end
        2: begin
          gr = 0;
          tr = 7;
          gd = 0;
          td = 7;
          ga = 0;
          ta = 3;
        end
        default: begin
          gr = 2;
          tr = 1;
          gd = 1;
          td = 1;
          ga = 1;
          ta = 0;
        end
      endcase
    end
    hr = gr + tr;
    hd = gd + td;
    ha = ga + ta;
    training_log = log2_fixed(longint'((2*hr+1) * (2*hd+1) * (2*ha+1) - (2*gr+1) * (2*gd+1) * (2*ga+1)));
    threshold = decibel_to_log(random_below(64));
    offset = decibel_to_log(random_below(64));
    // the ports are 12 bits wide, so some tiles use values that the top never sends
    if (random_below(4) == 0) begin
      offset = random_below(4096);
      training_log = random_below(4096);
    end
    sequence_number = (sequence_number + 1) % 32;
    for (int a = 0; a < 16; a++) begin
      plane_mean[a] = random_below(4) == 0 ? random_below(4096) : random_below(1200);
    end
    for (int d = 0; d < 32; d++) begin
      row_flags[d] = 16'(next_random());
    end
    noise_bits = 6 + random_below(18);
    if (test_name == "basic") begin
      threshold = decibel_to_log(24 + random_below(64));
    end
    if (test_name == "dense") begin
      threshold = random_below(40);
      offset = random_below(40);
      noise_bits = 4 + random_below(8);
      for (int a = 0; a < 16; a++) begin
        plane_mean[a] = random_below(600);
      end
    end
    // At the widest window every angle of a position shares one scale, up to the largest outer
    // sum of a lane, so that the noise sum reaches all 27 bits, and a low threshold lets such
    // cells hit.
    // Equality tiles: full-scale cells at estimates of 0 and 2,048 with LN = 1,276 over five or
    // seven angles, the same at one angle with LN taken from a noise of 2^23 or more, then
    // settings as drawn, with targets placed on the threshold afterwards.
    if (test_name == "equality") begin
      threshold = decibel_to_log(random_below(64));
      noise_bits = 20;
      if (tile % 3 == 0) begin
        ga = random_below(2);
        ta = 2;
        ha = ga + ta;
        training_log = 1276;
      end
      if (tile % 3 == 1) begin
        ga = 0;
        ta = 0;
        ha = 0;
        full_noise = longint'(32'd1 << 23) + longint'(random_below(LANE_OUTER_MAX - (1 << 23)));
        training_log = log2_fixed(full_noise) - 2048;
      end
      if (tile % 3 != 2) begin
        threshold = 0;
        offset = 0;
        for (int a = 0; a < 16; a++) begin
          plane_mean[a] = 0;
        end
      end
    end
    wide_scene = test_name == "limits" && tile % 4 == 2;
    if (wide_scene) begin
      threshold = random_below(8);
      offset = random_below(8);
      for (int a = 0; a < 16; a++) begin
        plane_mean[a] = 600 + random_below(600);
      end
    end
  endtask

  task automatic make_scene();
    for (int p = 0; p < POSITIONS; p++) begin
      int unsigned scale;
      scale = 1 + random_below(24);
      for (int a = 0; a < 16; a++) begin
        int extra;
        guard_value[p][a] = int'(random_log(20));
        extra = int'(random_log(noise_bits));
        if (wide_scene) begin
          extra = int'((next_random() & ((32'd1 << scale) - 1)) | (32'd1 << (scale - 1)));
        end
        if (guard_value[p][a] + extra > LANE_OUTER_MAX) begin
          extra = LANE_OUTER_MAX - guard_value[p][a];
        end
        outer_value[p][a] = guard_value[p][a] + extra;
        cut_value[p][a] = int'(random_log(16));
        if (random_below(50) == 0) begin
          cut_value[p][a] = 16'hffff;
        end
        // only the largest sums carry strong cells, so that the queue takes their hits
        if (wide_scene) begin
          cut_value[p][a] = scale >= 21 ? int'(16'h8000 | 16'(next_random())) : int'(random_log(4));
        end
        if (random_below(100) == 0) begin
          outer_value[p][a] = guard_value[p][a];
        end
      end
    end
  endtask

  // reference estimate of a tested cell
  function automatic int reference_estimate(int p, int a, output int floor_bit, output int flag_bit);
    longint outer;
    longint guard;
    int     noise_log;
    int     estimate;
    outer = 0;
    guard = 0;
    for (int b = a - ha; b <= a + ha; b++) begin
      outer += outer_value[p][b];
    end
    for (int b = a - ga; b <= a + ga; b++) begin
      guard += guard_value[p][b];
    end
    noise_log = log2_fixed(outer - guard) - training_log;
    floor_bit = noise_log < plane_mean[a] ? 1 : 0;
    estimate = floor_bit ? plane_mean[a] : noise_log;
    flag_bit = row_flags[p / 64 - hd][a];
    if (flag_bit != 0) begin
      estimate += offset;
    end
    return estimate;
  endfunction

  function automatic bit tested(int p, int a);
    return p % 64 >= hr && p % 64 <= 63 - hr && p / 64 - hd >= hd && a >= ha && a <= 15 - ha;
  endfunction

  // noise sum of one angle's window at one position, spread over its angles
  task automatic set_noise(int p, int a, longint noise);
    for (int b = a - ha; b <= a + ha; b++) begin
      guard_value[p][b] = 0;
      outer_value[p][b] = int'(noise / (2 * ha + 1));
    end
    outer_value[p][a] += int'(noise % (2 * ha + 1));
  endtask

  // Full-scale cells at estimates of 0 and 2,048 in the first two kinds of tile, then one
  // cell in 24 on its threshold. The other cells are moved below it where they reach it, a
  // quarter of them to the largest value that misses.
  task automatic place_equality(int tile);
    bit [15:0] placed[POSITIONS];
    for (int p = 0; p < POSITIONS; p++) begin
      int a;
      placed[p] = '0;
      a = ha + (p / 8) % (16 - 2 * ha);
      if (tile % 3 == 2 || p % 8 != 3 || !tested(p, a)) begin
        continue;
      end
      if (tile % 3 == 0) begin
        set_noise(p, a, (p / 8) % 2 == 1 ? 64'd1000 : 64'd1000 << 16);
      end else begin
        set_noise(p, a, (p / 8) % 2 == 1 ? full_noise : longint'(smallest_reaching(training_log)));
      end
      cut_value[p][a] = 16'hffff;
      placed[p][a] = 1'b1;
    end
    for (int p = 0; p < POSITIONS; p++) begin
      for (int a = 0; a < 16; a++) begin
        int floor_bit;
        int flag_bit;
        int limit;
        int value;
        if (placed[p][a] || !tested(p, a)) begin
          continue;
        end
        limit = reference_estimate(p, a, floor_bit, flag_bit) + threshold;
        // at one angle with the means at 0, a cell of little noise would hit at any value
        if (tile % 3 == 1 && limit <= 0) begin
          outer_value[p][a] = guard_value[p][a] + smallest_reaching(training_log + 1 + random_below(600));
          limit = reference_estimate(p, a, floor_bit, flag_bit) + threshold;
        end
        value = smallest_reaching(limit);
        if (random_below(24) == 0) begin
          if (value <= 16'hffff && log2_fixed(longint'(value)) == limit) begin
            cut_value[p][a] = value;
          end
        end else if (value > 0 && (cut_value[p][a] >= value || random_below(4) == 0)) begin
          cut_value[p][a] = value - 1;
        end
      end
    end
  endtask

  // reference detections
  task automatic compute_expected();
    expected_hits = 0;
    tile_equality = '{default: 0};
    for (int p = 0; p < POSITIONS; p++) begin
      int entering;
      int range_bin;
      int row;
      entering = p / 64;
      range_bin = p % 64;
      row = entering - hd;
      expected_mask[p] = '0;
      for (int a = 0; a < 16; a++) begin
        longint outer;
        longint guard;
        int     noise_log;
        int     estimate;
        int     floor_bit;
        int     flag_bit;
        int     cut_log;
        expected_record[p][a] = '0;
        if (range_bin < hr || range_bin > 63 - hr || row < hd || a < ha || a > 15 - ha) begin
          continue;
        end
        outer = 0;
        guard = 0;
        for (int b = a - ha; b <= a + ha; b++) begin
          outer += outer_value[p][b];
        end
        for (int b = a - ga; b <= a + ga; b++) begin
          guard += guard_value[p][b];
        end
        noise_log = log2_fixed(outer - guard) - training_log;
        floor_bit = noise_log < plane_mean[a] ? 1 : 0;
        estimate = floor_bit ? plane_mean[a] : noise_log;
        flag_bit = row_flags[row][a];
        if (flag_bit != 0) begin
          estimate += offset;
        end
        cut_log = log2_fixed(cut_value[p][a]);
        if (cut_log >= estimate + threshold) begin
          expected_mask[p][a] = 1'b1;
          expected_hits++;
          tile_equality[1] += threshold == 0 && cut_log == 2048 && estimate == 0;
          if (cut_log == estimate + threshold) begin
            tile_equality[0]++;
            tile_equality[2] += threshold == 0 && cut_log == 2048 && estimate == 2048;
            tile_equality[3] += flag_bit;
            tile_equality[4] += floor_bit;
          end
          expected_record[p][a] = {5'(sequence_number), 1'(flag_bit), 1'(floor_bit),
                                   12'(estimate > 4095 ? 4095 : estimate), 12'(cut_log),
                                   4'(a), 5'(row), 6'(range_bin)};
        end
      end
    end
  endtask

  // stimulus
  task automatic idle_inputs();
    sum_valid <= '0;
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 2 * P; w++) begin
        sum_data[k][30*w +: 30] <= 30'(next_random());
      end
    end
    stat_valid <= 1'b0;
    stat_index <= 5'(next_random());
    stat_flags <= 16'(next_random());
    stat_mean <= 12'(next_random());
  endtask

  task automatic scramble_settings();
    cfg_gr <= 2'(next_random());
    cfg_hr <= 3'(next_random());
    cfg_gd <= 1'(next_random());
    cfg_hd <= 3'(next_random());
    cfg_ga <= 1'(next_random());
    cfg_ha <= 2'(next_random());
    cfg_thr <= 12'(next_random());
    cfg_off <= 12'(next_random());
    cfg_ntrain_log <= 12'(next_random());
    cfg_seq <= 5'(next_random());
  endtask

  task automatic drive_word(int p, int half);
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < P; s++) begin
        int a;
        a = 4 * k + (P == 4 ? s : 2 * half + s);
        sum_data[k][60*s +: 60] <= {24'(outer_value[p][a]), 20'(guard_value[p][a]), 16'(cut_value[p][a])};
      end
    end
    sum_valid <= '1;
  endtask

  // one tile: settings from test start, the statistics stream, then the positions. Returns when the
  // last word has been driven, or early when stop_after words have gone (reset tests).
  task automatic run_tile(int tile, int stop_after);
    int words;
    int scramble_at;
    int last_wait;
    int stat_order[32];
    // draw until the scene has a useful number of hits
    for (int attempt = 0; attempt < 40; attempt++) begin
      choose_settings(tile);
      make_scene();
      if (test_name == "equality") begin
        place_equality(tile);
      end
      compute_expected();
      if (expected_hits >= least_hits && expected_hits <= most_hits) begin
        break;
      end
    end
    cfg_gr <= 2'(gr);
    cfg_hr <= 3'(hr);
    cfg_gd <= 1'(gd);
    cfg_hd <= 3'(hd);
    cfg_ga <= 1'(ga);
    cfg_ha <= 2'(ha);
    cfg_thr <= 12'(threshold);
    cfg_off <= 12'(offset);
    cfg_ntrain_log <= 12'(training_log);
    cfg_seq <= 5'(sequence_number);
    $display("tile %0d: H %0d %0d %0d G %0d %0d %0d thr %0d off %0d LN %0d, %0d hits expected, %0d at equality",
             tile, hr, hd, ha, gr, gd, ga, threshold, offset, training_log, expected_hits, tile_equality[0]);
    if (stop_after < 0) begin
      equality_hits += tile_equality[0];
      full_scale_zero += tile_equality[1];
      equality_full += tile_equality[2];
      equality_flagged += tile_equality[3];
      equality_floored += tile_equality[4];
    end
    // The statistics words are addressed by their index, so the equality run sends them in a
    // shuffled order.
    for (int i = 0; i < 32; i++) begin
      stat_order[i] = i;
    end
    if (test_name == "equality") begin
      for (int i = 31; i > 0; i--) begin
        int pick;
        int held;
        pick = random_below(i + 1);
        held = stat_order[i];
        stat_order[i] = stat_order[pick];
        stat_order[pick] = held;
      end
    end
    words = 0;
    scramble_at = -1;
    last_wait = gap_percent > 0 ? 1 + random_below(3) : 0;
    for (int cycle = 0; words < POSITIONS * 4 / P; cycle++) begin
      idle_inputs();
      if (cycle < 32) begin
        stat_valid <= 1'b1;
        stat_index <= 5'(stat_order[cycle]);
        stat_flags <= row_flags[stat_order[cycle]];
        stat_mean <= stat_order[cycle] < 16 ? 12'(plane_mean[stat_order[cycle]]) : 12'(next_random());
      end
      if (words == 1 && scramble_at < 0) begin
        scramble_at = cycle + 3;
      end
      if (cycle == scramble_at) begin
        scramble_settings();
      end
      // the gap tests always idle just before the last word
      if (words == POSITIONS * 4 / P - 1 && last_wait > 0) begin
        last_wait--;
      end else if (cycle >= 8 && random_below(100) >= gap_percent) begin
        drive_word(words * P / 4, P == 4 ? 0 : words % 2);
        words++;
      end
      @(posedge clk);
      if (words == stop_after) begin
        break;
      end
    end
    idle_inputs();
  endtask

  task automatic noise_inputs();
    sum_valid <= {4{1'(next_random())}};
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 2 * P; w++) begin
        sum_data[k][30*w +: 30] <= 30'(next_random());
      end
    end
    stat_valid <= 1'(next_random());
    stat_index <= 5'(next_random());
    stat_flags <= 16'(next_random());
    stat_mean <= 12'(next_random());
    scramble_settings();
  endtask

  // rst_n is low for four rising edges, the specification's minimum. The partition registers
  // rst_n at its pin, so its logic is in reset from the second low edge to the first high one,
  // and the inputs carry noise over exactly those edges. Called just after a rising edge, it
  // returns just after the first high edge, so the next input is taken in the first cycle
  // out of reset.
  task automatic apply_reset();
    rst_n <= 1'b0;
    idle_inputs();
    @(posedge clk);
    repeat (3) begin
      noise_inputs();
      @(posedge clk);
    end
    noise_inputs();
    rst_n <= 1'b1;
    @(posedge clk);
    idle_inputs();
  endtask

  // cycle model of the staging queue and record output
  // records come from the reference above. Only admission and timing follow the queue rule: a
  // position with hits is taken if fewer than QUEUE_DEPTH positions are held at the start of the
  // cycle, else all of its hits are dropped; records leave lowest angle first, one a cycle.
  // Nothing is compared before the first reset has acted, whatever state the run starts in.
  bit        model_reset_q = 1'b0;
  bit        model_input_valid = 1'b0;
  int        model_input_half = 0;
  int        model_position = 0;
  bit        model_line_valid[WRITE_DELAY] = '{default: 1'b0};
  int        model_line_position[WRITE_DELAY] = '{default: 0};
  bit [15:0] model_queue_mask[$];
  int        model_queue_position[$];
  bit        model_valid = 1'b0;
  bit [45:0] model_data = '0;
  bit        model_last = 1'b0;
  bit        model_last_seen = 1'b0;
  bit        model_done = 1'b0;
  int        model_sent = 0;
  int        model_dropped = 0;
  int        tiles_closed = 0;
  int        records_seen = 0;
  longint    cycle_count = 0;
  bit        drop_seen = 1'b0;
  bit        stall_seen = 1'b0;

  always @(posedge clk) begin
    bit        arrive;
    int        arrive_position;
    bit        send_free;
    bit        take;
    bit        close;
    int        held;

    cycle_count++;

    // compare outputs before this edge
    if (model_reset_q) begin
      if (rec_valid !== model_valid) begin
        $error("cycle %0d: rec_valid %b, model %b", cycle_count, rec_valid, model_valid);
        errors++;
      end else if (model_valid && (rec_data !== model_data || rec_last !== model_last)) begin
        $error("cycle %0d: record %h last %b, model %h last %b", cycle_count, rec_data, rec_last,
               model_data, model_last);
        errors++;
      end
      if (rec_valid && !rec_ready) begin
        stall_seen = 1'b1;
      end
    end

    if (!model_reset_q) begin
      model_input_valid = 1'b0;
      model_input_half = 0;
      model_position = 0;
      for (int n = 0; n < WRITE_DELAY; n++) begin
        model_line_valid[n] = 1'b0;
      end
      model_queue_mask.delete();
      model_queue_position.delete();
      model_valid = 1'b0;
      model_last = 1'b0;
      model_last_seen = 1'b0;
      model_done = 1'b0;
      model_sent = 0;
      model_dropped = 0;
    end else begin
      arrive = model_line_valid[WRITE_DELAY-1];
      arrive_position = model_line_position[WRITE_DELAY-1];
      for (int n = WRITE_DELAY - 1; n > 0; n--) begin
        model_line_valid[n] = model_line_valid[n-1];
        model_line_position[n] = model_line_position[n-1];
      end
      model_line_valid[0] = 1'b0;
      if (model_input_valid) begin
        if (P == 4 || model_input_half == 1) begin
          model_line_valid[0] = 1'b1;
          model_line_position[0] = model_position;
          model_position = (model_position + 1) % POSITIONS;
        end
        model_input_half = P == 2 ? 1 - model_input_half : 0;
      end

      held = model_queue_mask.size();
      send_free = !model_valid || rec_ready;
      take = send_free && held != 0;
      close = send_free && model_done && held == 0;
      if (take) begin
        bit [15:0] mask;
        int        angle;
        mask = model_queue_mask[0];
        angle = 0;
        while (!mask[angle]) begin
          angle++;
        end
        model_data = expected_record[model_queue_position[0]][angle];
        mask[angle] = 1'b0;
        model_queue_mask[0] = mask;
        if (mask == '0) begin
          void'(model_queue_mask.pop_front());
          void'(model_queue_position.pop_front());
        end
        model_sent++;
        records_seen++;
      end else if (close) begin
        model_data = {5'd0, model_dropped != 0, 3'd0, 16'(model_dropped), 16'(model_sent), 5'(sequence_number)};
      end
      if (send_free) begin
        model_valid = take || close;
        model_last = close;
      end

      if (arrive && expected_mask[arrive_position] != '0) begin
        if (held == QUEUE_DEPTH) begin
          model_dropped += $countones(expected_mask[arrive_position]);
          drop_seen = 1'b1;
        end else begin
          model_queue_mask.push_back(expected_mask[arrive_position]);
          model_queue_position.push_back(arrive_position);
        end
      end

      if (close) begin
        $display("tile %0d closed at cycle %0d: sent %0d dropped %0d", tiles_closed, cycle_count,
                 model_sent, model_dropped);
        if (model_sent + model_dropped != expected_hits) begin
          $error("sent %0d and dropped %0d do not add up to %0d hits", model_sent, model_dropped,
                 expected_hits);
          errors++;
        end
        tiles_closed++;
        model_sent = 0;
        model_dropped = 0;
        model_done = 1'b0;
      end else if (model_last_seen) begin
        model_done = 1'b1;
      end
      model_last_seen = arrive && arrive_position == POSITIONS - 1;
    end

    model_input_valid = model_reset_q && sum_valid[0];
    model_reset_q = rst_n;
  end

  // output stays put while it waits
  logic        held_valid = 1'b0;
  logic [45:0] held_data = '0;
  logic        held_last = 1'b0;

  always @(posedge clk) begin
    if (held_valid && rst_n && model_reset_q && (rec_data !== held_data || rec_last !== held_last)) begin
      $error("cycle %0d: record changed while waiting", cycle_count);
      errors++;
    end
    held_valid <= rec_valid && !rec_ready && rst_n;
    held_data <= rec_data;
    held_last <= rec_last;
  end

  // ready from a flop
  always @(posedge clk) begin
    case (ready_mode)
      0: rec_ready <= 1'b1;
      1: rec_ready <= ready_below(100) < 60;
      default: begin
        if (ready_below(400) == 0) begin
          rec_ready <= !rec_ready;
        end else if (rec_ready && ready_below(20) == 0) begin
          rec_ready <= 1'b0;
        end else if (!rec_ready && ready_below(40) == 0) begin
          rec_ready <= 1'b1;
        end
      end
    endcase
  end

  task automatic wait_for_close(int closed_before);
    int waited;
    waited = 0;
    // the model counts summaries at the rising edge, so look between edges
    while (tiles_closed == closed_before) begin
      @(negedge clk);
      waited++;
      if (waited > 30000) begin
        $error("no summary after %0d cycles", waited);
        errors++;
        break;
      end
    end
    repeat (5 + random_below(20)) @(posedge clk);
  endtask

  // watchdog
  initial begin
    repeat (300000) @(posedge clk);
    $error("watchdog: bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tiles=%d", tile_count));
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    ready_state = 32'h6b43a9b5 ^ (32'(seed) * 32'h85ebca6b);
    void'(next_random());
    ready_mode = 0;
    gap_percent = 0;
    least_hits = 100;
    most_hits = 3000;
    if (test_name == "basic") begin
      most_hits = 400;
    end
    sequence_number = 31;
    if (test_name == "dense") begin
      least_hits = 8000;
      most_hits = 32768;
    end
    if (test_name == "stalls" || test_name == "dense" || test_name == "reset") begin
      ready_mode = 1;
    end
    if (test_name == "gaps") begin
      ready_mode = 2;
      gap_percent = 30;
    end
    if (test_name == "bubbles") begin
      gap_percent = 30;
    end
    $display("test %s seed %0d cells per cycle %0d", test_name, seed, P);
    scramble_settings();
    apply_reset();
    if (rec_valid !== 1'b0 || rec_last !== 1'b0) begin
      $error("outputs not idle after reset");
      errors++;
    end

    if (test_name == "reset") begin
      // reset at any point of a tile, its positions, records or summary, then a whole tile
      // from the first cycle after the reset
      for (int tile = 0; tile < tile_count; tile++) begin
        int closed_before;
        run_tile(tile, 300 + random_below(3000));
        repeat (random_below(40)) @(posedge clk);
        apply_reset();
        closed_before = tiles_closed;
        run_tile(tile, -1);
        wait_for_close(closed_before);
      end
    end else begin
      for (int tile = 0; tile < tile_count; tile++) begin
        int closed_before;
        closed_before = tiles_closed;
        run_tile(tile, -1);
        wait_for_close(closed_before);
      end
    end

    if (records_seen == 0) begin
      $error("no hit records in the whole run");
      errors++;
    end
    if (test_name == "equality") begin
      $display("at equality: %0d hits, %0d full scale at estimate 2048, %0d flagged, %0d floored; %0d full scale at estimate 0",
               equality_hits, equality_full, equality_flagged, equality_floored, full_scale_zero);
      if (full_scale_zero == 0 || equality_full == 0 || equality_flagged == 0 || equality_floored == 0) begin
        $error("the equality run lacks one of its kinds of hit");
        errors++;
      end
    end
    if (test_name == "dense" && !drop_seen) begin
      $error("the dense run dropped nothing");
      errors++;
    end
    if (ready_mode != 0 && !stall_seen) begin
      $error("no record ever waited for ready");
      errors++;
    end
    $display("%0d tiles, %0d records, %0d errors", tiles_closed, records_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
