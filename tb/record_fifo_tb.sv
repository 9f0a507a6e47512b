module record_fifo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RECORDS = 16000;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int MAX_FAILURES = 10;
  localparam int PATH_RECORDS = 2;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        ports_open;
  logic        logic_rst_n;
  logic        rec_valid;
  logic [45:0] rec_data;
  logic        rec_last;
  logic        rec_ready;
  logic [1:0]  test_flags;
  logic        summary_write = 1'b0;
  logic [45:0] summary_data = '0;
  logic        m_axis_det_tvalid;
  logic        m_axis_det_tready;
  logic [63:0] m_axis_det_tdata;
  logic        m_axis_det_tuser;
  logic        m_axis_det_tlast;
  logic        summary_left;

  top_record_fifo dut (.*);

  always #0.5 clk = ~clk;

  string       test_name;
  int unsigned cycle = 0;
  int          failures = 0;
  int          created = 0;
  int          record_limit = RECORDS;
  int          sent = 0;
  int          received = 0;
  int          waiting [$];
  bit          last_of [RECORDS];
  int          ready_percent_table [8] = '{100, 0, 50, 90, 10, 100, 30, 75};
  int          ready_percent = 100;
  int          valid_percent = 100;
  bit          lazy_sink = 1'b0;
  bit          in_reset = 1'b1;

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failures++;
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL after %0d errors", failures);
      $finish;
    end
  endfunction

  function automatic logic [45:0] record_word(int index, bit last);
    return {6'd0, last ? test_flags : 2'b00, 38'(index)};
  endfunction

  // monitor
  logic        last_ports_open = 1'b0;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic        last_fire_summary = 1'b0;
  logic [65:0] last_payload;

  always @(posedge clk) begin
    bit fire;
    int expected;

    cycle++;
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d records received, %0d waiting", received, waiting.size()));
      $display("BENCH FAIL after %0d errors", failures);
      $finish;
    end
    fire = m_axis_det_tvalid && m_axis_det_tready;

    if (!in_reset) begin
      if (last_valid && !last_ready) begin
        if (!m_axis_det_tvalid) begin
          fail("tvalid fell without a transfer");
        end else if ({m_axis_det_tdata, m_axis_det_tuser, m_axis_det_tlast} != last_payload) begin
          fail("payload changed while stalled");
        end
      end
      if (summary_left != last_fire_summary) begin
        fail($sformatf("summary_left %b, a summary left in the cycle before: %b", summary_left, last_fire_summary));
      end
      // a record is two cycles from rec_* to tvalid, so more waiting must keep the output busy
      if (!m_axis_det_tvalid && m_axis_det_tready && waiting.size() > PATH_RECORDS) begin
        fail($sformatf("output idle while ready with %0d records waiting", waiting.size()));
      end
    end
    if (!last_ports_open && m_axis_det_tvalid !== 1'b0) begin
      fail("tvalid high after the ports closed");
    end

    if (fire && !in_reset) begin
      if (waiting.size() == 0) begin
        fail($sformatf("record %h sent, none waiting", m_axis_det_tdata));
      end else begin
        expected = waiting.pop_front();
        if (m_axis_det_tdata != {18'd0, record_word(expected, last_of[expected])}
            || m_axis_det_tlast != last_of[expected] || m_axis_det_tuser != last_of[expected]) begin
          fail($sformatf("record %h tlast %b, expected record %0d with tlast %b", m_axis_det_tdata,
                         m_axis_det_tlast, expected, last_of[expected]));
        end
      end
      received++;
    end

    last_ports_open = ports_open;
    last_fire_summary = fire && m_axis_det_tlast && !in_reset;
    last_valid = m_axis_det_tvalid;
    last_ready = m_axis_det_tready;
    last_payload = {m_axis_det_tdata, m_axis_det_tuser, m_axis_det_tlast};
    if (rec_valid && rec_ready && !in_reset) begin
      waiting.push_back(int'(rec_data[37:0]));
      sent++;
    end
  end

  // driver: inputs change on the falling edge

  task automatic next_cycle();
    @(negedge clk);
    if (rec_valid && rec_ready) begin
      rec_valid = 1'b0;
    end
    if (!rec_valid && !in_reset && created < record_limit && ($urandom % 100) < valid_percent) begin
      rec_valid = 1'b1;
      last_of[created] = ($urandom % 5) == 0;
      rec_last = last_of[created];
      rec_data = record_word(created, 1'b0);
      created++;
    end
    if (lazy_sink) begin
      m_axis_det_tready = m_axis_det_tvalid && !m_axis_det_tready;
    end else begin
      m_axis_det_tready = ($urandom % 100) < ready_percent;
    end
  endtask

  // the ports close first and open with the logic, as in the top's reset stages
  task automatic apply_reset();
    in_reset = 1'b1;
    rec_valid = 1'b0;
    ports_open = 1'b0;
    repeat (2) next_cycle();
    logic_rst_n = 1'b0;
    repeat (4) next_cycle();
    @(negedge clk);
    ports_open = 1'b1;
    logic_rst_n = 1'b1;
    waiting.delete();
    in_reset = 1'b0;
  endtask

  task automatic drain();
    ready_percent = 100;
    valid_percent = 0;
    while (waiting.size() > 0) begin
      next_cycle();
    end
  endtask

  initial begin
    int unsigned seed;

    rec_valid = 1'b0;
    rec_data = '0;
    rec_last = 1'b0;
    m_axis_det_tready = 1'b0;
    test_flags = 2'b10;
    ports_open = 1'b0;
    logic_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    apply_reset();

    case (test_name)
      // phases of back-pressure, from none to long stalls
      "random": begin
        foreach (ready_percent_table[i]) begin
          ready_percent = ready_percent_table[i];
          valid_percent = (i % 2) ? 100 : 60;
          repeat (1500) next_cycle();
        end
        drain();
      end

      // a sink that waits for tvalid before it raises tready
      "lazy": begin
        lazy_sink = 1'b1;
        record_limit = 2000;
        while (created < record_limit || waiting.size() > 0) begin
          next_cycle();
        end
      end

      // resets with the buffer full, and traffic again at once
      "reset": begin
        for (int round = 0; round < 20; round++) begin
          ready_percent = 0;
          valid_percent = 100;
          repeat (20 + round) next_cycle();
          apply_reset();
          ready_percent = 70;
          repeat (100) next_cycle();
        end
        drain();
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    repeat (10) next_cycle();
    if (waiting.size() != 0) begin
      fail($sformatf("%0d records never left", waiting.size()));
    end
    $display("records: %0d accepted, %0d received", sent, received);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL after %0d errors", failures);
    end
    $finish;
  end

endmodule
