module lane_control_proof (
  input logic                                        clk,
  input logic                                        rst_n,
  input logic                                        scan_en,
  input logic [19:0]                                 scan_in,
  input logic                                        wr_valid,
  input logic [1:0]                                  wr_plane,
  input logic [4:0]                                  wr_row,
  input logic [2:0]                                  wr_octet,
  input logic [127:0]                                wr_data,
  input logic [1:0]                                  cfg_gr,
  input logic [2:0]                                  cfg_hr,
  input logic                                        cfg_gd,
  input logic [2:0]                                  cfg_hd,
  input logic                                        ctl_start,
  input logic                                        ft_in_valid,
  input logic [60*cfar_sizing::CELLS_PER_CYCLE-1:0] ft_in_data
);

  localparam int P = cfar_sizing::CELLS_PER_CYCLE;

  // Every lane register starts from any value, and its reset must come first.
  // The harness count settles the stages that have no reset.
  localparam int SETTLE_CYCLES = 5;

  cfar_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (),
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
    .ctl_done     (),
    .sum_valid    (),
    .sum_data     (),
    .ft_in_valid  (ft_in_valid),
    .ft_in_data   (ft_in_data),
    .ft_out_valid (),
    .ft_out_data  ()
  );

  // the changed control, on the inputs of the lane's own
  logic [7:0]      read_enable;
  logic [7:0][7:0] read_address;
  logic [2:0]      rotate;
  logic [3:0]      load;
  logic [4:0]      row_valid;
  logic [3:0][3:0] bin_select;
  logic            bin_phase;
  logic            enter_live;
  logic            leave_live;
  logic [1:0]      column_read_enable;
  logic [5:0]      column_read_address;
  logic            column_phase;
  logic            first_row;
  logic [1:0]      column_write_enable;
  logic [5:0]      column_write_address;
  logic            position_valid;
  logic            done;

  lane_control_changed #(
    .CELLS_PER_CYCLE (P)
  ) u_changed (
    .clk                  (clk),
    .rst_n                (dut.u_control.rst_n),
    .start                (dut.u_control.start),
    .outer_range          (dut.u_control.outer_range),
    .outer_doppler        (dut.u_control.outer_doppler),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .rotate               (rotate),
    .load                 (load),
    .row_valid            (row_valid),
    .bin_select           (bin_select),
    .bin_phase            (bin_phase),
    .enter_live           (enter_live),
    .leave_live           (leave_live),
    .column_read_enable   (column_read_enable),
    .column_read_address  (column_read_address),
    .column_phase         (column_phase),
    .first_row            (first_row),
    .column_write_enable  (column_write_enable),
    .column_write_address (column_write_address),
    .position_valid       (position_valid),
    .done                 (done)
  );

  logic [3:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 4'(SETTLE_CYCLES)) begin
      cycle <= cycle + 4'd1;
    end
  end

  // every output equal, in every cycle, whether or not it is used
  always_comb begin
    if (cycle == 4'd0) begin
      assume (!rst_n);
    end
    if (cycle == 4'(SETTLE_CYCLES)) begin
      assert (read_enable == dut.u_control.read_enable);
      assert (read_address == dut.u_control.read_address);
      assert (rotate == dut.u_control.rotate);
      assert (load == dut.u_control.load);
      assert (row_valid == dut.u_control.row_valid);
      assert (bin_select == dut.u_control.bin_select);
      assert (bin_phase == dut.u_control.bin_phase);
      assert (enter_live == dut.u_control.enter_live);
      assert (leave_live == dut.u_control.leave_live);
      assert (column_read_enable == dut.u_control.column_read_enable);
      assert (column_read_address == dut.u_control.column_read_address);
      assert (column_phase == dut.u_control.column_phase);
      assert (first_row == dut.u_control.first_row);
      assert (column_write_enable == dut.u_control.column_write_enable);
      assert (column_write_address == dut.u_control.column_write_address);
      assert (position_valid == dut.u_control.position_valid);
      assert (done == dut.u_control.done);
    end
  end

endmodule
