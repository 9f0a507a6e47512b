module cfar_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int P = cfar_sizing::CELLS_PER_CYCLE;
  localparam int PHASES = 4 / P;
  localparam int POSITIONS = 2048;
  localparam int WORDS = POSITIONS * PHASES;
  localparam int LATENCY = 7 + 9 * PHASES;
  localparam int DONE_DELAY = (P == 4) ? 2054 : 4105;
  localparam int MAX_REPORTS = 20;
  localparam int PASS_TIMEOUT = 3 * WORDS + 200;
  localparam int WATCHDOG_CYCLES = 400000 * PHASES;

  // tile kinds
  localparam int KEEP = -1;
  localparam int UNIFORM = 0;
  localparam int HOT_FIRST = 1;
  localparam int HOT_LAST = 2;
  localparam int HOT_BOTH = 3;
  localparam int FULL = 4;
  localparam int SPARSE = 5;

  // clock
  logic clk = 1'b0;
  real  period_ns = 0.937;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  // device under test
  logic             rst_n = 1'b1;
  logic             wr_valid = 1'b0;
  logic [1:0]       wr_plane = '0;
  logic [4:0]       wr_row = '0;
  logic [2:0]       wr_octet = '0;
  logic [127:0]     wr_data = '0;
  logic [1:0]       cfg_gr = '0;
  logic [2:0]       cfg_hr = '0;
  logic             cfg_gd = 1'b0;
  logic [2:0]       cfg_hd = '0;
  logic             ctl_start = 1'b0;
  logic             ctl_done;
  logic             sum_valid;
  logic [60*P-1:0]  sum_data;
  logic             ft_in_valid = 1'b0;
  logic [60*P-1:0]  ft_in_data = '0;
  logic             ft_out_valid;
  logic [60*P-1:0]  ft_out_data;
  logic [19:0]      scan_out;

  cfar_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (20'b0),
    .scan_out     (scan_out),
    .wr_valid     (wr_valid),
    .wr_plane     (wr_plane),
    .wr_row       (wr_row),
    .wr_octet     (wr_octet),
    .wr_data      (wr_data),
    .cfg_gr       (cfg_gr),
    .cfg_hr       (cfg_hr),
    .cfg_gd       (cfg_gd),
    .cfg_hd       (cfg_hd),
    .ctl_start    (ctl_start),
    .ctl_done     (ctl_done),
    .sum_valid    (sum_valid),
    .sum_data     (sum_data),
    .ft_in_valid  (ft_in_valid),
    .ft_in_data   (ft_in_data),
    .ft_out_valid (ft_out_valid),
    .ft_out_data  (ft_out_data)
  );

  `include "tb/bench_random.svh"

  // tile and expected sums
  logic [15:0] tile [4][32][64];
  int          prefix [4][33][65];
  int          expect_cut [4][POSITIONS];
  int          expect_guard [4][POSITIONS];
  int          expect_outer [4][POSITIONS];
  bit          interior [POSITIONS];

  function automatic logic [15:0] cell_value(input int kind, input int row);
    logic [15:0] value;
    value = 16'(next_random());
    if (kind == FULL) begin
      value = 16'hFFFF;
    end
    if ((kind == HOT_FIRST || kind == HOT_BOTH) && row == 0) begin
      value = 16'hFFFF;
    end
    if ((kind == HOT_LAST || kind == HOT_BOTH) && row == 31) begin
      value = 16'hFFFF;
    end
    if (kind == SPARSE) begin
      value = (random_below(16) == 0) ? 16'(next_random()) : 16'(random_below(8));
    end
    return value;
  endfunction

  // loops run over flat indices, which keeps the simulator from unrolling them
  task automatic fill_tile(input int kind);
    for (int k = 0; k < 4 * 32 * 64; k++) begin
      tile[k / 2048][(k / 64) % 32][k % 64] = cell_value(kind, (k / 64) % 32);
    end
  endtask

  function automatic int box(input int p, input int d0, input int d1, input int r0, input int r1);
    int low;
    int high;
    low = (d0 < 0) ? 0 : d0;
    high = (d1 > 31) ? 31 : d1;
    if (low > high) begin
      return 0;
    end
    return prefix[p][high + 1][r1 + 1] - prefix[p][low][r1 + 1] - prefix[p][high + 1][r0] + prefix[p][low][r0];
  endfunction

  task automatic compute_expected(input int gr, input int hr, input int gd, input int hd);
    for (int k = 0; k < 4 * 33 * 65; k++) begin
      int p;
      int d;
      int r;
      p = k / (33 * 65);
      d = (k / 65) % 33;
      r = k % 65;
      if (d == 0 || r == 0) begin
        prefix[p][d][r] = 0;
      end else begin
        prefix[p][d][r] = int'(tile[p][d - 1][r - 1]) + prefix[p][d - 1][r] + prefix[p][d][r - 1] - prefix[p][d - 1][r - 1];
      end
    end
    for (int n = 0; n < 4 * POSITIONS; n++) begin
      int p;
      int k;
      int d;
      int r;
      p = n / POSITIONS;
      k = n % POSITIONS;
      r = k % 64;
      d = k / 64 - hd;
      interior[k] = (r >= hr) && (r <= 63 - hr);
      expect_cut[p][k] = (d >= 0) ? int'(tile[p][d][r]) : 0;
      expect_guard[p][k] = 0;
      expect_outer[p][k] = 0;
      if (interior[k]) begin
        expect_guard[p][k] = box(p, d - gd, d + gd, r - gr, r + gr);
        expect_outer[p][k] = box(p, d - hd, d + hd, r - hr, r + hr);
      end
    end
  endtask

  // monitor
  // The lane registers rst_n at its pin, so an input counts at an edge only when rst_n was high at
  // the edge before, and the outputs show reset values after an edge at which rst_n was low two
  // edges before. Nothing is judged before the first reset has acted.
  int  cycle = 0;
  int  errors = 0;
  int  checked = 0;
  bit  rst_n_last = 1'b1;
  bit  rst_n_earlier = 1'b1;
  bit  judging = 1'b0;
  bit  pass_open = 1'b0;
  int  start_cycle = 0;
  int  words_seen = 0;
  int  done_pulses = 0;
  int  done_delay = 0;
  int  latency_seen = -1;
  int  passes = 0;
  logic             ft_last_valid = 1'b0;
  logic [60*P-1:0]  ft_last_data = '0;

  task automatic report(input string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  always @(posedge clk) begin
    bit accepting;
    bit outputs_reset;

    cycle++;
    accepting = rst_n_last;
    outputs_reset = !rst_n_earlier;
    if (outputs_reset) begin
      judging = 1'b1;
    end

    if (judging) begin
      if (scan_out !== 20'b0) begin
        report("scan_out is not zero");
      end
      if (ft_out_valid !== (outputs_reset ? 1'b0 : ft_last_valid)) begin
        report("ft_out_valid is not ft_in_valid one cycle later");
      end
      if (ft_out_data !== ft_last_data) begin
        report("ft_out_data is not ft_in_data one cycle later");
      end
      if (outputs_reset && (sum_valid !== 1'b0 || ctl_done !== 1'b0)) begin
        report("sum_valid or ctl_done high in reset");
      end
    end
    ft_last_valid = ft_in_valid;
    ft_last_data = ft_in_data;

    if (judging && !outputs_reset) begin
      if (ctl_done !== 1'b0) begin
        if (ctl_done !== 1'b1 || !pass_open) begin
          report("ctl_done outside a pass");
        end else begin
          done_pulses++;
          done_delay = cycle - start_cycle;
          if (done_delay != DONE_DELAY) begin
            report($sformatf("ctl_done %0d cycles after ctl_start, expected %0d", done_delay, DONE_DELAY));
          end
        end
      end

      if (sum_valid === 1'b1) begin
        if (!pass_open || words_seen >= WORDS) begin
          report("sum_valid outside the position stream");
        end else begin
          int position;
          int half;
          position = words_seen / PHASES;
          half = words_seen % PHASES;
          if (words_seen == 0) begin
            if (latency_seen < 0) begin
              latency_seen = cycle - start_cycle;
            end
            if (cycle - start_cycle != LATENCY) begin
              report($sformatf("first sum_valid %0d cycles after ctl_start, expected %0d", cycle - start_cycle, LATENCY));
            end
          end
          for (int j = 0; j < P; j++) begin
            int plane;
            logic [15:0] cut;
            logic [19:0] guard;
            logic [23:0] outer;
            plane = j + P * half;
            {outer, guard, cut} = sum_data[60 * j +: 60];
            if (cut !== 16'(expect_cut[plane][position])) begin
              report($sformatf("plane %0d position %0d: cut %0d, expected %0d", plane, position, cut, expect_cut[plane][position]));
            end
            if (interior[position]) begin
              if (guard !== 20'(expect_guard[plane][position])) begin
                report($sformatf("plane %0d position %0d: guard %0d, expected %0d", plane, position, guard, expect_guard[plane][position]));
              end
              if (outer !== 24'(expect_outer[plane][position])) begin
                report($sformatf("plane %0d position %0d: outer %0d, expected %0d", plane, position, outer, expect_outer[plane][position]));
              end
              checked++;
            end
          end
        end
        words_seen++;
      end else if (sum_valid !== 1'b0) begin
        report("sum_valid unknown");
      end else if (pass_open && words_seen > 0 && words_seen < WORDS) begin
        report("gap in the position stream");
      end
    end

    // a reset discards the pass; a start taken out of reset opens the next one
    if (!accepting) begin
      pass_open = 1'b0;
    end else if (ctl_start === 1'b1) begin
      pass_open = 1'b1;
      start_cycle = cycle;
      words_seen = 0;
      done_pulses = 0;
    end

    rst_n_earlier = rst_n_last;
    rst_n_last = rst_n;
  end

  // feedthrough traffic, from a generator of its own so that the order in which processes wake
  // never changes the stimulus
  int unsigned feed_state = 32'h6b43a9b5;

  always @(negedge clk) begin
    for (int i = 0; i <= 60 * P; i += 30) begin
      feed_state ^= feed_state << 13;
      feed_state ^= feed_state >> 17;
      feed_state ^= feed_state << 5;
      if (i == 60 * P) begin
        ft_in_valid <= feed_state[0];
      end else begin
        ft_in_data[i +: 30] <= feed_state[29:0];
      end
    end
  end

  // stimulus, always driven just after a falling edge
  task automatic drive_noise();
    wr_valid = 1'(next_random());
    wr_plane = 2'(next_random());
    wr_row = 5'(next_random());
    wr_octet = 3'(next_random());
    wr_data = {4{32'(next_random())}};
    ctl_start = 1'(next_random());
    cfg_gr = 2'(next_random());
    cfg_hr = 3'(next_random());
    cfg_gd = 1'(next_random());
    cfg_hd = 3'(next_random());
  endtask

  task automatic drive_idle();
    wr_valid = 1'b0;
    ctl_start = 1'b0;
  endtask

  // The first beat goes out in the current cycle and later ones after random bubbles. With
  // stop_after >= 0 the load ends early, for a reset in the middle of it.
  task automatic write_tile(input bit reverse, input int stop_after);
    for (int index = 0; index < 1024 && index != stop_after; index++) begin
      int beat;
      int p;
      int d;
      int o;
      beat = reverse ? 1023 - index : index;
      p = beat / 256;
      d = (beat / 8) % 32;
      o = beat % 8;
      if (index != 0 && random_below(8) == 0) begin
        wr_valid = 1'b0;
        wr_data = {4{32'(next_random())}};
        @(negedge clk);
      end
      wr_valid = 1'b1;
      wr_plane = 2'(p);
      wr_row = 5'(d);
      wr_octet = 3'(o);
      for (int i = 0; i < 8; i++) begin
        wr_data[16 * i +: 16] = tile[p][d][8 * o + i];
      end
      @(negedge clk);
    end
    wr_valid = 1'b0;
  endtask

  task automatic start_pass(input int gr, input int hr, input int gd, input int hd);
    compute_expected(gr, hr, gd, hd);
    cfg_gr = 2'(gr);
    cfg_hr = 3'(hr);
    cfg_gd = 1'(gd);
    cfg_hd = 3'(hd);
    ctl_start = 1'b1;
    @(negedge clk);
    ctl_start = 1'b0;
    // the lane keeps what it took at ctl_start
    cfg_gr = 2'(next_random());
    cfg_hr = 3'(next_random());
    cfg_gd = 1'(next_random());
    cfg_hd = 3'(next_random());
  endtask

  // The next tile is written from the cycle in which ctl_done is seen, the earliest that the
  // lane allows, and last rows first.
  task automatic finish_pass(input int next_kind);
    int waited;
    waited = 0;
    while (ctl_done !== 1'b1 && waited < PASS_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (ctl_done !== 1'b1) begin
      report("no ctl_done");
    end
    if (next_kind != KEEP) begin
      fill_tile(next_kind);
      write_tile(1'b1, -1);
    end
    while (words_seen < WORDS && waited < PASS_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
    if (words_seen != WORDS) begin
      report($sformatf("%0d of %0d words in the pass", words_seen, WORDS));
    end
    if (done_pulses != 1) begin
      report($sformatf("%0d ctl_done pulses in the pass", done_pulses));
    end
    passes++;
  endtask

  // rst_n is low for exactly the given number of rising edges. The inputs carry noise while the
  // lane's logic is in reset, from the second low edge to the first high one, and the caller's
  // next input is taken at the first edge after that.
  task automatic reset_lane(input int cycles);
    rst_n = 1'b0;
    drive_idle();
    @(negedge clk);
    repeat (cycles - 1) begin
      drive_noise();
      @(negedge clk);
    end
    rst_n = 1'b1;
    drive_noise();
    @(negedge clk);
    drive_idle();
  endtask

  task automatic random_window(output int gr, output int hr, output int gd, output int hd);
    gr = random_below(3);
    hr = gr + 1 + random_below(7 - gr);
    gd = random_below(2);
    hd = gd + 1 + random_below(7 - gd);
  endtask

  // windows: tile kind before the pass, Gr, Hr, Gd, Hd
  int plan [][5] = '{
    '{UNIFORM, 1, 3, 1, 3},
    '{KEEP, 0, 1, 0, 1},
    '{HOT_FIRST, 2, 7, 1, 7},
    '{KEEP, 2, 3, 0, 2},
    '{HOT_LAST, 1, 7, 1, 4},
    '{KEEP, 0, 5, 1, 5},
    '{FULL, 2, 7, 1, 7},
    '{KEEP, 1, 2, 0, 6},
    '{HOT_BOTH, 2, 4, 1, 2},
    '{KEEP, 0, 6, 0, 7},
    '{SPARSE, 1, 2, 0, 1},
    '{HOT_BOTH, 0, 7, 1, 3},
    '{FULL, 0, 1, 0, 1},
    '{KEEP, 2, 3, 1, 2}
  };

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR: watchdog, the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    int next_kind;
    int gr;
    int hr;
    int gd;
    int hd;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    feed_state = 32'h6b43a9b5 ^ (32'(seed) * 32'h85ebca6b);
    void'(next_random());
    $display("lane bench, seed %0d, %0d cells a cycle", seed, P);

    // first reset from whatever state the lane starts in
    @(negedge clk);
    reset_lane(4);

    // fixed windows, each limit among them
    fill_tile(plan[0][0]);
    write_tile(1'b0, -1);
    for (int i = 0; i < plan.size(); i++) begin
      next_kind = (i + 1 < plan.size()) ? plan[i + 1][0] : KEEP;
      start_pass(plan[i][1], plan[i][2], plan[i][3], plan[i][4]);
      finish_pass(next_kind);
    end

    // random legal windows on random tiles
    for (int i = 0; i < 6; i++) begin
      random_window(gr, hr, gd, hd);
      next_kind = (i % 2 == 0) ? int'(random_below(6)) : KEEP;
      start_pass(gr, hr, gd, hd);
      finish_pass(next_kind);
    end

    // reset in the middle of a pass, with noise on every input, then at once a whole pass on the
    // same tile. The banks keep their words, and the range delay lines still hold the interrupted pass.
    random_window(gr, hr, gd, hd);
    start_pass(gr, hr, gd, hd);
    repeat ((200 + random_below(1500)) * PHASES) @(negedge clk);
    reset_lane(4);
    random_window(gr, hr, gd, hd);
    start_pass(gr, hr, gd, hd);
    finish_pass(KEEP);

    // reset in the middle of a load, then the whole load again from the first cycle after it
    fill_tile(int'(random_below(6)));
    write_tile(1'b0, 100 + int'(random_below(800)));
    reset_lane(4);
    write_tile(1'b0, -1);
    random_window(gr, hr, gd, hd);
    start_pass(gr, hr, gd, hd);
    finish_pass(KEEP);

    repeat (20) @(negedge clk);
    $display("%0d passes, %0d interior cells checked, latency %0d, ctl_done %0d cycles after ctl_start, %0d errors",
             passes, checked, latency_seen, done_delay, errors);
    if (errors == 0 && passes == plan.size() + 8) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
