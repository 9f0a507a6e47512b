module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // reset figures of the specification
  parameter int RESET_CYCLES = 4;
  localparam int PORT_CLOSE_EDGES = 3;
  localparam int LOGIC_CLOSE_EDGES = 6;

  localparam int START_CYCLES = 3;
  localparam int IDLE_CYCLES = 400;
  localparam int MAX_REPORTS = 20;
  localparam int PARTITIONS = 5;

  `include "tb/cfar_top_dut.svh"

  always #0.5 clk = ~clk;

  // partition reset pins and control outputs
  logic [PARTITIONS-1:0] partition_rst_n;
  logic [3:0]            lane_ctl_done;
  logic [3:0]            lane_sum_valid;
  logic [3:0]            lane_ft_out_valid;
  logic                  angle_rec_valid;
  logic                  angle_rec_last;

  assign partition_rst_n = {dut.u_angle.rst_n, dut.u_lane3.rst_n, dut.u_lane2.rst_n, dut.u_lane1.rst_n, dut.u_lane0.rst_n};
  assign lane_ctl_done = {dut.u_lane3.ctl_done, dut.u_lane2.ctl_done, dut.u_lane1.ctl_done, dut.u_lane0.ctl_done};
  assign lane_sum_valid = {dut.u_lane3.sum_valid, dut.u_lane2.sum_valid, dut.u_lane1.sum_valid, dut.u_lane0.sum_valid};
  assign lane_ft_out_valid = {dut.u_lane3.ft_out_valid, dut.u_lane2.ft_out_valid, dut.u_lane1.ft_out_valid, dut.u_lane0.ft_out_valid};
  assign angle_rec_valid = dut.u_angle.rec_valid;
  assign angle_rec_last = dut.u_angle.rec_last;

  int failures = 0;

  function automatic void fail(int edge_index, string message);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("XCHECK FAIL edge %0d: %s", edge_index, message);
    end
  endfunction

  // known always, and low while its logic is in reset
  function automatic void check_output(int edge_index, string name, logic value, bit must_be_low);
    if ($isunknown(value)) begin
      fail(edge_index, $sformatf("%s is %b", name, value));
    end else if (must_be_low && value) begin
      fail(edge_index, $sformatf("%s is high while its logic is in reset", name));
    end
  endfunction

  // Partition logic resets from a register of its rst_n pin, so an output is
  // low once the pin has been seen low two edges earlier. pins_seen[e] holds
  // the pins as sampled by edge e + 1.
  logic [PARTITIONS-1:0] pins_seen [0:RESET_CYCLES+IDLE_CYCLES];

  task automatic check_edge(int edge_index);
    logic [PARTITIONS-1:0] in_reset;
    bit                    logic_closed;
    bit                    port_closed;
    string                 lane;

    pins_seen[edge_index] = partition_rst_n;
    in_reset = '0;
    if (edge_index >= 2) begin
      for (int k = 0; k < PARTITIONS; k++) begin
        in_reset[k] = pins_seen[edge_index - 2][k] !== 1'b1;
      end
    end
    port_closed = edge_index >= PORT_CLOSE_EDGES && edge_index < PORT_CLOSE_EDGES + RESET_CYCLES;
    logic_closed = edge_index >= LOGIC_CLOSE_EDGES && edge_index < LOGIC_CLOSE_EDGES + RESET_CYCLES;

    // top ports
    if (edge_index >= PORT_CLOSE_EDGES) begin
      check_output(edge_index, "s_axis_cube_tready", s_axis_cube_tready, port_closed || in_reset != '0);
      check_output(edge_index, "m_axis_det_tvalid", m_axis_det_tvalid, port_closed || in_reset != '0);
    end
    if (edge_index >= LOGIC_CLOSE_EDGES) begin
      check_output(edge_index, "m_axis_det_tuser", m_axis_det_tuser, logic_closed || in_reset != '0);
      check_output(edge_index, "m_axis_det_tlast", m_axis_det_tlast, logic_closed || in_reset != '0);
    end

    // partitions
    if (edge_index >= LOGIC_CLOSE_EDGES) begin
      for (int k = 0; k < 4; k++) begin
        lane = $sformatf("u_lane%0d", k);
        check_output(edge_index, {lane, ".ctl_done"}, lane_ctl_done[k], logic_closed || in_reset[k]);
        check_output(edge_index, {lane, ".sum_valid"}, lane_sum_valid[k], logic_closed || in_reset[k]);
        check_output(edge_index, {lane, ".ft_out_valid"}, lane_ft_out_valid[k], logic_closed || in_reset[k]);
      end
      check_output(edge_index, "u_angle.rec_valid", angle_rec_valid, logic_closed || in_reset[4]);
      check_output(edge_index, "u_angle.rec_last", angle_rec_last, logic_closed || in_reset[4]);
    end
  endtask

  // The payload is left unknown while tvalid is low, so that it cannot hide
  // an unknown that leaks into control.
  initial begin
    rst_n = 1'bx;
    s_axis_cube_tvalid = 1'b0;
    s_axis_cube_tdata = 'x;
    s_axis_cube_tuser = 1'bx;
    s_axis_cube_tlast = 1'bx;
    m_axis_det_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = 'x;

    // a start from zero would prove nothing
    #0.1;
    if (s_axis_cube_tready !== 1'bx || dut.u_lane0.ctl_done !== 1'bx) begin
      $error("XCHECK FAIL: registers do not start unknown, so the simulation is not four-state");
      $finish;
    end
    if (!$isunknown(dut.u_record_fifo.u_record_ram.u_macro.memory[0])) begin
      $error("XCHECK FAIL: memories do not start unknown");
      $finish;
    end
    repeat (START_CYCLES) @(negedge clk);

    // edge 1 is the first rising edge with rst_n low
    rst_n = 1'b0;
    for (int edge_index = 1; edge_index <= RESET_CYCLES + IDLE_CYCLES; edge_index++) begin
      @(negedge clk);
      check_edge(edge_index);
      if (edge_index == RESET_CYCLES) begin
        rst_n = 1'b1;
      end
    end

    if (failures > 0) begin
      $error("XCHECK FAIL after %0d failures", failures);
    end else begin
      $display("XCHECK PASS: control outputs known from reset for %0d cycles (reset %0d cycles, P = %0d)",
               IDLE_CYCLES, RESET_CYCLES, cfar_sizing::CELLS_PER_CYCLE);
    end
    $finish;
  end

endmodule
