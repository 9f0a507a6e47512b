module cfar_lane_tb #(
  parameter int CELLS_PER_CYCLE = 4
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int P = CELLS_PER_CYCLE;
  localparam int PHASES = 4 / P;
  localparam int POSITIONS = 2048;
  localparam int WORDS = POSITIONS * PHASES;
  localparam int LATENCY = 7 + 9 * PHASES;
  localparam int MAX_REPORTS = 20;
  localparam int PASS_TIMEOUT = 3 * WORDS + 200;

  // tile kinds
  localparam int KEEP = -1;
  localparam int UNIFORM = 0;
  localparam int HOT_FIRST = 1;
  localparam int HOT_LAST = 2;
  localparam int HOT_BOTH = 3;
  localparam int FULL = 4;
  localparam int SPARSE = 5;

  logic             clk = 1'b0;
  logic             rst_n;
  logic             wr_valid;
  logic [1:0]       wr_plane;
  logic [4:0]       wr_row;
  logic [2:0]       wr_octet;
  logic [127:0]     wr_data;
  logic [1:0]       cfg_gr;
  logic [2:0]       cfg_hr;
  logic             cfg_gd;
  logic [2:0]       cfg_hd;
  logic             ctl_start;
  logic             ctl_done;
  logic             sum_valid;
  logic [60*P-1:0]  sum_data;
  logic             ft_in_valid;
  logic [60*P-1:0]  ft_in_data;
  logic             ft_out_valid;
  logic [60*P-1:0]  ft_out_data;
  logic [19:0]      scan_out;

  always #0.5 clk = ~clk;

  cfar_lane #(
    .CELLS_PER_CYCLE (P)
  ) dut (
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

  // tile and expected sums
  logic [15:0] tile [4][32][64];
  int          prefix [4][33][65];
  int          expect_cut [4][POSITIONS];
  int          expect_guard [4][POSITIONS];
  int          expect_outer [4][POSITIONS];
  bit          interior [POSITIONS];

  function automatic logic [15:0] cell_value(input int kind, input int row);
    logic [15:0] value;
    value = 16'($urandom);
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
      value = ($urandom % 16 == 0) ? 16'($urandom) : 16'($urandom % 8);
    end
    return value;
  endfunction

  task automatic fill_tile(input int kind);
    for (int p = 0; p < 4; p++) begin
      for (int d = 0; d < 32; d++) begin
        for (int r = 0; r < 64; r++) begin
          tile[p][d][r] = cell_value(kind, d);
        end
      end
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
    for (int p = 0; p < 4; p++) begin
      for (int d = 0; d <= 32; d++) begin
        for (int r = 0; r <= 64; r++) begin
          if (d == 0 || r == 0) begin
            prefix[p][d][r] = 0;
          end else begin
            prefix[p][d][r] = int'(tile[p][d - 1][r - 1]) + prefix[p][d - 1][r] + prefix[p][d][r - 1] - prefix[p][d - 1][r - 1];
          end
        end
      end
    end
    for (int e = 0; e < 32; e++) begin
      for (int r = 0; r < 64; r++) begin
        int k;
        int d;
        k = 64 * e + r;
        d = e - hd;
        interior[k] = (r >= hr) && (r <= 63 - hr);
        for (int p = 0; p < 4; p++) begin
          expect_cut[p][k] = (d >= 0) ? int'(tile[p][d][r]) : 0;
          if (interior[k]) begin
            expect_guard[p][k] = box(p, d - gd, d + gd, r - gr, r + gr);
            expect_outer[p][k] = box(p, d - hd, d + hd, r - hr, r + hr);
          end
        end
      end
    end
  endtask

  // monitor
  int  cycle = 0;
  int  errors = 0;
  int  checked = 0;
  bit  pass_open = 1'b0;
  int  start_cycle;
  int  words_seen;
  int  done_pulses;
  int  done_delay;
  int  latency_seen = -1;
  bit  ft_armed = 1'b0;
  // nothing is judged before the first reset has acted
  bit  in_reset = 1'b1;
  bit  reset_seen = 1'b0;
  logic             ft_last_valid;
  logic [60*P-1:0]  ft_last_data;

  task automatic report(input string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  always @(posedge clk) begin
    cycle++;

    if (ft_armed && (ft_out_valid !== ft_last_valid || ft_out_data !== ft_last_data)) begin
      report("feedthrough is not its input one cycle later");
    end
    ft_last_valid = ft_in_valid;
    ft_last_data = ft_in_data;

    if (scan_out !== 20'b0) begin
      report("scan_out is not zero");
    end

    if (ctl_start === 1'b1) begin
      pass_open = 1'b1;
      start_cycle = cycle;
      words_seen = 0;
      done_pulses = 0;
    end

    if (ctl_done === 1'b1 && reset_seen) begin
      if (!pass_open) begin
        report("ctl_done outside a pass");
      end
      done_pulses++;
      done_delay = cycle - start_cycle;
    end

    if (in_reset) begin
      pass_open = 1'b0;
    end else if (sum_valid === 1'b1) begin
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
    end else if (pass_open && words_seen > 0 && words_seen < WORDS) begin
      report("gap in the position stream");
    end
  end

  // stimulus
  always @(negedge clk) begin
    ft_in_valid <= 1'($urandom);
    for (int i = 0; i < 60 * P; i += 30) begin
      ft_in_data[i +: 30] <= 30'($urandom);
    end
  end

  task automatic write_tile(input bit reverse);
    for (int index = 0; index < 1024; index++) begin
      int beat;
      int p;
      int d;
      int o;
      beat = reverse ? 1023 - index : index;
      p = beat / 256;
      d = (beat / 8) % 32;
      o = beat % 8;
      if ($urandom % 8 == 0) begin
        @(negedge clk);
        wr_valid = 1'b0;
        wr_data = {4{32'($urandom)}};
      end
      @(negedge clk);
      wr_valid = 1'b1;
      wr_plane = 2'(p);
      wr_row = 5'(d);
      wr_octet = 3'(o);
      for (int i = 0; i < 8; i++) begin
        wr_data[16 * i +: 16] = tile[p][d][8 * o + i];
      end
    end
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  task automatic start_pass(input int gr, input int hr, input int gd, input int hd);
    compute_expected(gr, hr, gd, hd);
    @(negedge clk);
    cfg_gr = 2'(gr);
    cfg_hr = 3'(hr);
    cfg_gd = 1'(gd);
    cfg_hd = 3'(hd);
    ctl_start = 1'b1;
    @(negedge clk);
    ctl_start = 1'b0;
    // the lane must keep what it took at ctl_start
    cfg_gr = 2'($urandom);
    cfg_hr = 3'($urandom);
    cfg_gd = 1'($urandom);
    cfg_hd = 3'($urandom);
  endtask

  task automatic finish_pass(input int next_kind);
    int waited;
    waited = 0;
    while (done_pulses == 0 && waited < PASS_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (done_pulses == 0) begin
      report("no ctl_done");
    end
    // the next tile is written as soon as the last read is issued, last rows first
    if (next_kind != KEEP) begin
      fill_tile(next_kind);
      write_tile(1'b1);
    end
    while (words_seen < WORDS && waited < PASS_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (words_seen != WORDS) begin
      report($sformatf("%0d of %0d words in the pass", words_seen, WORDS));
    end
    if (done_pulses != 1) begin
      report($sformatf("%0d ctl_done pulses in the pass", done_pulses));
    end
  endtask

  // the stream is ignored until the pin register has passed the reset on
  task automatic reset_lane(input int cycles);
    ft_armed = 1'b0;
    @(negedge clk);
    in_reset = 1'b1;
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    in_reset = 1'b0;
    reset_seen = 1'b1;
    @(negedge clk);
    ft_armed = 1'b1;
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

  initial begin
    int passes;
    int next_kind;
    int gr;
    int hr;
    int gd;
    int hd;

    rst_n = 1'b0;
    wr_valid = 1'b0;
    wr_plane = '0;
    wr_row = '0;
    wr_octet = '0;
    wr_data = '0;
    cfg_gr = '0;
    cfg_hr = '0;
    cfg_gd = '0;
    cfg_hd = '0;
    ctl_start = 1'b0;
    passes = 0;
    reset_lane(4);

    fill_tile(plan[0][0]);
    write_tile(1'b0);
    for (int i = 0; i < plan.size(); i++) begin
      next_kind = (i + 1 < plan.size()) ? plan[i + 1][0] : KEEP;
      start_pass(plan[i][1], plan[i][2], plan[i][3], plan[i][4]);
      finish_pass(next_kind);
      passes++;
    end

    // random legal windows on random tiles
    for (int i = 0; i < 8; i++) begin
      gr = $urandom % 3;
      hr = gr + 1 + $urandom % (7 - gr);
      gd = $urandom % 2;
      hd = gd + 1 + $urandom % (7 - gd);
      next_kind = (i % 2 == 0) ? int'($urandom % 6) : KEEP;
      start_pass(gr, hr, gd, hd);
      finish_pass(next_kind);
      passes++;
    end

    // reset in the middle of a pass, then at once a whole pass on the same tile
    // The range delay lines still hold the interrupted pass when the new one starts.
    start_pass(1, 4, 1, 5);
    repeat (300 * PHASES) @(negedge clk);
    reset_lane(4);
    start_pass(2, 5, 0, 3);
    finish_pass(KEEP);
    passes++;

    repeat (20) @(negedge clk);
    $display("lane bench, %0d cells a cycle: %0d passes, %0d interior cells checked, latency %0d, ctl_done %0d cycles after ctl_start",
             P, passes, checked, latency_seen, done_delay);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #(2000000);
    $fatal(1, "FAIL: time limit");
  end

endmodule
