module cfar_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // reset figures of the specification
  localparam int RESET_CYCLES = 4;
  localparam int RESET_CLOSE_EDGES = 3;
  localparam int RESET_OPEN_EDGES = 6;

  localparam int PROGRAM_WORDS = 4096;
  localparam int EXPECT_WORDS = 1 << 17;
  localparam int TILE_CELLS = 32768;
  localparam int MAX_TILES = 256;
  localparam int MAX_FAILURES = 10;
  localparam int QUIET_CYCLES = 300;
  localparam int FAIL_CYCLES = 300;
  localparam int QUIET_LIMIT = 25000;

  // program opcodes, as written by tests/make_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_SEND = 8'h02;
  localparam logic [7:0] OP_FILL = 8'h03;
  localparam logic [7:0] OP_CHECK = 8'h04;
  localparam logic [7:0] OP_IDLE = 8'h05;
  localparam logic [7:0] OP_READY = 8'h06;
  localparam logic [7:0] OP_VALID = 8'h07;
  localparam logic [7:0] OP_DRAIN = 8'h08;
  localparam logic [7:0] OP_RESET = 8'h09;
  localparam logic [7:0] OP_ARM = 8'h0A;
  localparam logic [7:0] OP_RESUME = 8'h0B;
  localparam logic [7:0] OP_WORKLOAD = 8'h0C;
  localparam logic [7:0] OP_NOTE = 8'h0D;
  localparam logic [7:0] OP_WATCHDOG = 8'h0E;

  // fill modes
  localparam logic [1:0] FILL_CONST = 2'd0;
  localparam logic [1:0] FILL_UNIFORM = 2'd1;
  localparam logic [1:0] FILL_SPIKY = 2'd2;
  localparam logic [1:0] FILL_SCALE = 2'd3;

  // expectation kinds
  localparam logic [3:0] EXPECT_HIT = 4'h1;
  localparam logic [3:0] EXPECT_SUMMARY_EXACT = 4'h2;
  localparam logic [3:0] EXPECT_SUMMARY_DROPS = 4'h3;
  localparam logic [3:0] EXPECT_SEGMENT_END = 4'h4;
  localparam logic [3:0] EXPECT_END = 4'hF;

  `include "tb/cfar_top_dut.svh"

  logic [159:0] program_words [PROGRAM_WORDS];
  logic [63:0]  expect_words [EXPECT_WORDS];
  logic [15:0]  cells [TILE_CELLS];

  // shared between driver and monitor
  int unsigned cycle;
  int          failures;
  int unsigned watchdog_cycles;
  int unsigned stop_cycle;
  int unsigned last_transfer;
  bit          input_fire;
  bit          measuring;
  int          summaries_seen;
  int          tiles_checked;

  // driver state
  int          reset_left;
  int          arm_left;
  int          arm_length;
  bit          aborting;
  int          ready_percent;
  int          ready_hold_percent;
  int          ready_hold_left;
  int          valid_percent;

  // monitor state
  logic [RESET_CLOSE_EDGES-1:0] reset_history;
  bit           started;
  int           edges_high;
  bit           closed_before;
  int           resets_seen;
  int           expect_index;
  int           tile_received;
  int           tile_skipped;
  bit           in_tile;
  int unsigned  tile_starts [MAX_TILES];
  int           tile_start_count;
  logic         last_in_valid;
  logic         last_in_ready;
  logic [129:0] last_in_payload;
  logic         last_out_valid;
  logic         last_out_ready;
  logic [65:0]  last_out_payload;

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failures++;
    if (failures == 1) begin
      stop_cycle = cycle + FAIL_CYCLES;
    end
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL after %0d errors", failures);
      $finish;
    end
  endfunction

  // clock
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.937;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // tile generator, the same arithmetic as tests/make_cases.py

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [15:0] fill_value(logic [1:0] mode, logic [15:0] level, logic [31:0] seed,
                                             int index, logic [15:0] old);
    logic [31:0] hash;
    logic [31:0] value;
    if (mode == FILL_CONST) begin
      return level;
    end
    if (mode == FILL_SCALE) begin
      value = (32'(old) * 32'(level)) >> 8;
      return (value > 32'hffff) ? 16'hffff : value[15:0];
    end
    hash = mix32(seed * 32'h9e3779b1 + 32'(index));
    value = (32'(level) * 32'(hash[15:0])) >> 15;
    if (value > 32'hffff) begin
      value = 32'hffff;
    end
    if (mode == FILL_SPIKY && hash[31:24] == 8'd0) begin
      value = value * 16;
      if (value > 32'hffff) begin
        value = 32'hffff;
      end
    end
    return value[15:0];
  endfunction

  task automatic fill_box(logic [127:0] data);
    int a0, a1, d0, d1, r0, r1, index;
    a0 = int'(data[3:0]);
    a1 = int'(data[7:4]);
    d0 = int'(data[12:8]);
    d1 = int'(data[17:13]);
    r0 = int'(data[23:18]);
    r1 = int'(data[29:24]);
    for (int a = a0; a <= a1; a++) begin
      for (int d = d0; d <= d1; d++) begin
        for (int r = r0; r <= r1; r++) begin
          index = a * 2048 + d * 64 + r;
          cells[index] = fill_value(data[31:30], data[47:32], data[79:48], index, cells[index]);
        end
      end
    end
  endtask

  function automatic logic [31:0] tile_checksum();
    logic [31:0] total;
    total = '0;
    for (int index = 0; index < TILE_CELLS; index++) begin
      total = total + 32'(cells[index]) * 32'(index + 1);
    end
    return total;
  endfunction

  function automatic logic [127:0] tile_beat(int beat);
    logic [127:0] data;
    for (int i = 0; i < 8; i++) begin
      data[16 * i +: 16] = cells[8 * beat + i];
    end
    return data;
  endfunction

  // driver: every input of the design changes on the falling edge

  task automatic start_reset(int length);
    rst_n = 1'b0;
    reset_left = (length == 0) ? RESET_CYCLES : length;
    s_axis_cube_tvalid = 1'b0;
  endtask

  task automatic next_cycle();
    int percent;
    @(negedge clk);
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
      end
    end
    if (arm_left > 0) begin
      arm_left--;
      if (arm_left == 0) begin
        start_reset(arm_length);
        aborting = 1'b1;
      end
    end
    if (ready_hold_left > 0) begin
      ready_hold_left--;
    end
    percent = (ready_hold_left > 0) ? ready_hold_percent : ready_percent;
    m_axis_det_tready = (percent >= 100) || (($urandom % 100) < percent);
  endtask

  task automatic send_beat(logic [127:0] data, logic user, logic last);
    while (!aborting && valid_percent < 100 && ($urandom % 100) >= valid_percent) begin
      next_cycle();
    end
    if (aborting) begin
      return;
    end
    s_axis_cube_tdata = data;
    s_axis_cube_tuser = user;
    s_axis_cube_tlast = last;
    s_axis_cube_tvalid = 1'b1;
    forever begin
      next_cycle();
      if (aborting) begin
        return;
      end
      if (input_fire) begin
        break;
      end
    end
    s_axis_cube_tvalid = 1'b0;
  endtask

  function automatic int tile_period_figure();
    int longest;
    longest = 0;
    for (int i = 2; i < tile_start_count; i++) begin
      if (int'(tile_starts[i] - tile_starts[i - 1]) > longest) begin
        longest = int'(tile_starts[i] - tile_starts[i - 1]);
      end
    end
    return longest;
  endfunction

  task automatic finish_run(bit workload);
    int figure;
    $display("tiles checked: %0d, cycles: %0d", tiles_checked, cycle);
    if (expect_words[expect_index][63:60] != EXPECT_END) begin
      fail($sformatf("expected output still missing at entry %0d", expect_index));
    end
    if (workload) begin
      for (int i = 1; i < tile_start_count; i++) begin
        $display("tile period %0d: %0d cycles", i, tile_starts[i] - tile_starts[i - 1]);
      end
      if (tile_start_count < 4) begin
        fail("workload measured fewer than four tiles");
      end else begin
        figure = tile_period_figure();
        $display("FIGURE tile_cycles %0d", figure);
      end
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL after %0d errors", failures);
    end
    $finish;
  endtask

  initial begin : driver
    string       test_name;
    int unsigned seed;
    int unsigned discard;
    logic [159:0] word;
    logic [7:0]  opcode;
    logic [23:0] argument;
    logic [127:0] data;
    bit          workload;
    int          first;
    int          last;

    rst_n = 1'b0;
    s_axis_cube_tvalid = 1'b0;
    s_axis_cube_tdata = '0;
    s_axis_cube_tuser = 1'b0;
    s_axis_cube_tlast = 1'b0;
    m_axis_det_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    failures = 0;
    watchdog_cycles = 0;
    stop_cycle = 0;
    last_transfer = 0;
    input_fire = 1'b0;
    measuring = 1'b0;
    summaries_seen = 0;
    tiles_checked = 0;
    reset_left = 0;
    arm_left = 0;
    arm_length = 0;
    aborting = 1'b0;
    ready_percent = 100;
    ready_hold_percent = 100;
    ready_hold_left = 0;
    valid_percent = 100;
    reset_history = '1;
    started = 1'b0;
    edges_high = 0;
    closed_before = 1'b0;
    resets_seen = 0;
    expect_index = 0;
    tile_received = 0;
    tile_skipped = 0;
    in_tile = 1'b0;
    tile_start_count = 0;
    last_in_valid = 1'b0;
    last_in_ready = 1'b0;
    last_in_payload = '0;
    last_out_valid = 1'b0;
    last_out_ready = 1'b0;
    last_out_payload = '0;
    workload = 1'b0;
    for (int i = 0; i < TILE_CELLS; i++) begin
      cells[i] = '0;
    end
    for (int i = 0; i < PROGRAM_WORDS; i++) begin
      program_words[i] = '0;
    end
    for (int i = 0; i < EXPECT_WORDS; i++) begin
      expect_words[i] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      discard = $urandom(seed);
    end
    $readmemh({"tests/cases/", test_name, "/program.hex"}, program_words);
    $readmemh({"tests/cases/", test_name, "/expect.hex"}, expect_words);
    if (program_words[0][159:152] != OP_WATCHDOG) begin
      $display("BENCH FAIL: tests/cases/%s/program.hex is missing or has no watchdog", test_name);
      $finish;
    end

    // reset at the minimum length from whatever state the design starts in
    reset_left = RESET_CYCLES;
    while (reset_left > 0) begin
      next_cycle();
    end

    for (int pc = 0; pc < PROGRAM_WORDS; pc++) begin
      word = program_words[pc];
      opcode = word[159:152];
      argument = word[151:128];
      data = word[127:0];
      case (opcode)
        OP_END: begin
          repeat (QUIET_CYCLES) next_cycle();
          finish_run(workload);
        end
        OP_WATCHDOG: begin
          watchdog_cycles = data[31:0];
        end
        OP_NOTE: begin
          $display("cycle %0d: case %0s", cycle, data);
        end
        OP_BEAT: begin
          if (!aborting) begin
            send_beat(data, argument[0], argument[1]);
          end
        end
        OP_SEND: begin
          first = int'(data[15:0]);
          last = int'(data[31:16]);
          for (int beat = first; beat <= last && !aborting; beat++) begin
            send_beat(tile_beat(beat), 1'b0, argument[0] && beat == last);
          end
        end
        OP_FILL: begin
          fill_box(data);
        end
        OP_CHECK: begin
          if (tile_checksum() != data[31:0]) begin
            fail($sformatf("tile generator disagrees with the program (checksum %h, expected %h)",
                           tile_checksum(), data[31:0]));
          end
        end
        OP_IDLE: begin
          repeat (int'(argument)) begin
            if (!aborting) begin
              next_cycle();
            end
          end
        end
        OP_READY: begin
          if (data[31:0] == 0) begin
            ready_percent = int'(argument[7:0]);
          end else begin
            ready_hold_percent = int'(argument[7:0]);
            ready_hold_left = int'(data[31:0]);
          end
        end
        OP_VALID: begin
          valid_percent = int'(argument[7:0]);
        end
        OP_DRAIN: begin
          while (summaries_seen < int'(argument)) begin
            next_cycle();
          end
        end
        OP_RESET: begin
          start_reset(int'(argument));
          while (reset_left > 0) begin
            next_cycle();
          end
        end
        OP_ARM: begin
          arm_left = int'(argument);
          arm_length = int'(data[31:0]);
          aborting = 1'b0;
        end
        OP_RESUME: begin
          if (!aborting) begin
            fail("the armed reset did not land inside the traffic planned for it");
            arm_left = 0;
            start_reset(RESET_CYCLES);
          end
          while (reset_left > 0) begin
            next_cycle();
          end
          aborting = 1'b0;
        end
        OP_WORKLOAD: begin
          measuring = argument[0];
          if (argument[0]) begin
            workload = 1'b1;
          end
        end
        default: begin
          fail($sformatf("unknown program word %h at %0d", word, pc));
          finish_run(workload);
        end
      endcase
    end
  end

  // monitor: everything below samples on the rising edge

  task automatic check_record(logic [63:0] data, logic user, logic last);
    logic [3:0]  kind;
    logic [45:0] model;
    int          sent;
    int          dropped;
    int          model_hits;
    int          search;

    if (data[63:46] != '0) begin
      fail($sformatf("record %h has bits 63:46 set", data));
    end
    if (user != last) begin
      fail($sformatf("record %h has tuser %b and tlast %b", data, user, last));
    end
    kind = expect_words[expect_index][63:60];

    if (!user) begin
      search = expect_index;
      while (kind == EXPECT_HIT && expect_words[search][45:0] != data[45:0]) begin
        search++;
        kind = expect_words[search][63:60];
      end
      if (kind != EXPECT_HIT) begin
        fail($sformatf("record %h (r %0d d %0d a %0d seq %0d) is not among the model's remaining hits of the tile",
                       data, data[5:0], data[10:6], data[14:11], data[45:41]));
        return;
      end
      tile_skipped += search - expect_index;
      expect_index = search + 1;
      tile_received++;
      return;
    end

    while (kind == EXPECT_HIT) begin
      expect_index++;
      tile_skipped++;
      kind = expect_words[expect_index][63:60];
    end
    if (kind != EXPECT_SUMMARY_EXACT && kind != EXPECT_SUMMARY_DROPS) begin
      fail($sformatf("summary %h arrived where the model has no tile", data));
      return;
    end
    model = expect_words[expect_index][45:0];
    sent = int'(data[20:5]);
    dropped = int'(data[36:21]);
    model_hits = tile_received + tile_skipped;
    $display("cycle %0d: tile seq %0d, %0d of %0d hits sent, %0d dropped, flags %b, overflow %b", cycle,
             data[4:0], sent, model_hits, dropped, data[39:37], data[40]);
    if (int'(model[20:5]) != model_hits) begin
      fail($sformatf("expectation file is inconsistent at entry %0d", expect_index));
    end
    if (data[4:0] != model[4:0]) begin
      fail($sformatf("summary sequence number %0d, model %0d", data[4:0], model[4:0]));
    end
    if (data[39:37] != model[39:37]) begin
      fail($sformatf("summary flags %b, model %b (framing, tuser, reject)", data[39:37], model[39:37]));
    end
    if (data[45:41] != '0) begin
      fail($sformatf("summary %h has bits 45:41 set", data));
    end
    if (data[40] != (dropped != 0)) begin
      fail($sformatf("summary overflow %b with %0d dropped", data[40], dropped));
    end
    if (sent != tile_received) begin
      fail($sformatf("summary says %0d sent, %0d records arrived", sent, tile_received));
    end
    if (sent + dropped != model_hits) begin
      fail($sformatf("summary sent %0d + dropped %0d, model has %0d hits", sent, dropped, model_hits));
    end
    if (kind == EXPECT_SUMMARY_EXACT && data[45:0] != model) begin
      fail($sformatf("summary %h, model %h (no drop expected here)", data[45:0], model));
    end
    expect_index++;
    tile_received = 0;
    tile_skipped = 0;
    summaries_seen++;
    tiles_checked++;
  endtask

  task automatic next_segment();
    while (expect_words[expect_index][63:60] != EXPECT_SEGMENT_END) begin
      if (expect_words[expect_index][63:60] == EXPECT_END) begin
        fail("more resets than the program holds");
        return;
      end
      expect_index++;
    end
    expect_index++;
    tile_received = 0;
    tile_skipped = 0;
    summaries_seen = 0;
  endtask

  always @(posedge clk) begin : monitor
    bit in_reset;
    bit closed;
    bit out_fire;

    cycle++;
    if (watchdog_cycles != 0 && cycle >= watchdog_cycles) begin
      fail("watchdog: the run did not finish in time");
      $display("BENCH FAIL after %0d errors", failures);
      $finish;
    end
    if (stop_cycle != 0 && cycle >= stop_cycle) begin
      $display("BENCH FAIL after %0d errors", failures);
      $finish;
    end

    // the ports close a fixed number of edges after rst_n falls, and open no earlier than stated
    closed = !reset_history[RESET_CLOSE_EDGES-1];
    in_reset = !rst_n || !(&reset_history);
    if (!rst_n) begin
      if (edges_high != 0 && started) begin
        $display("cycle %0d: rst_n falls with s_axis_cube_tready %b, m_axis_det_tvalid %b, m_axis_det_tready %b",
                 cycle, s_axis_cube_tready, m_axis_det_tvalid, m_axis_det_tready);
      end
      edges_high = 0;
    end else if (edges_high <= RESET_OPEN_EDGES) begin
      edges_high++;
    end
    if (closed || (started && edges_high >= 1 && edges_high <= RESET_OPEN_EDGES)) begin
      if (s_axis_cube_tready !== 1'b0) begin
        fail("s_axis_cube_tready is not low in reset");
      end
      if (m_axis_det_tvalid !== 1'b0) begin
        fail("m_axis_det_tvalid is not low in reset");
      end
    end
    if (closed && !closed_before) begin
      if (started) begin
        resets_seen++;
        next_segment();
      end
      started = 1'b1;
      in_tile = 1'b0;
    end
    closed_before = closed;

    input_fire = s_axis_cube_tvalid && s_axis_cube_tready;
    out_fire = m_axis_det_tvalid && m_axis_det_tready;
    if (input_fire || out_fire || in_reset) begin
      last_transfer = cycle;
    end else if (cycle - last_transfer > QUIET_LIMIT) begin
      fail($sformatf("no transfer at either port for %0d cycles", QUIET_LIMIT));
      last_transfer = cycle;
    end

    if (started && !closed) begin
      if ($isunknown({s_axis_cube_tready, m_axis_det_tvalid})) begin
        fail("a handshake output is unknown after reset");
      end
      if (out_fire && $isunknown({m_axis_det_tdata, m_axis_det_tuser, m_axis_det_tlast})) begin
        fail("a record with unknown bits was sent");
      end
    end

    // stream rules at both ports, suspended while reset acts
    if (started && !in_reset) begin
      if (last_out_valid && !last_out_ready) begin
        if (!m_axis_det_tvalid) begin
          fail("m_axis_det_tvalid fell without a transfer");
        end else if ({m_axis_det_tdata, m_axis_det_tuser, m_axis_det_tlast} != last_out_payload) begin
          fail("m_axis_det payload changed while stalled");
        end
      end
      if (last_in_valid && !last_in_ready) begin
        if (!s_axis_cube_tvalid) begin
          fail("bench dropped s_axis_cube_tvalid without a transfer");
        end else if ({s_axis_cube_tdata, s_axis_cube_tuser, s_axis_cube_tlast} != last_in_payload) begin
          fail("bench changed s_axis_cube payload while stalled");
        end
      end
    end
    last_out_valid = m_axis_det_tvalid;
    last_out_ready = m_axis_det_tready;
    last_out_payload = {m_axis_det_tdata, m_axis_det_tuser, m_axis_det_tlast};
    last_in_valid = s_axis_cube_tvalid;
    last_in_ready = s_axis_cube_tready;
    last_in_payload = {s_axis_cube_tdata, s_axis_cube_tuser, s_axis_cube_tlast};

    if (started && !closed && out_fire) begin
      check_record(m_axis_det_tdata, m_axis_det_tuser, m_axis_det_tlast);
    end

    // tile starts on the input, first data beat to first data beat
    if (input_fire && !s_axis_cube_tuser) begin
      if (!in_tile && measuring && tile_start_count < MAX_TILES) begin
        tile_starts[tile_start_count] = cycle;
        tile_start_count++;
      end
      in_tile = !s_axis_cube_tlast;
    end

    reset_history = {reset_history[RESET_CLOSE_EDGES-2:0], rst_n};
  end

endmodule
