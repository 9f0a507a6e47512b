module cfar_lane #(
  parameter int CELLS_PER_CYCLE = cfar_sizing::CELLS_PER_CYCLE
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [19:0]                   scan_in,
  output logic [19:0]                   scan_out,
  input  logic                          wr_valid,
  input  logic [1:0]                    wr_plane,
  input  logic [4:0]                    wr_row,
  input  logic [2:0]                    wr_octet,
  input  logic [127:0]                  wr_data,
  input  logic [1:0]                    cfg_gr,
  input  logic [2:0]                    cfg_hr,
  input  logic                          cfg_gd,
  input  logic [2:0]                    cfg_hd,
  input  logic                          ctl_start,
  output logic                          ctl_done,
  output logic                          sum_valid,
  output logic [60*CELLS_PER_CYCLE-1:0] sum_data,
  input  logic                          ft_in_valid,
  input  logic [60*CELLS_PER_CYCLE-1:0] ft_in_data,
  output logic                          ft_out_valid,
  output logic [60*CELLS_PER_CYCLE-1:0] ft_out_data
);

  localparam int P = CELLS_PER_CYCLE;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // input registers
  logic         rst_n_q;
  logic         write_valid_q;
  logic [1:0]   write_plane_q;
  logic [4:0]   write_row_q;
  logic [2:0]   write_octet_q;
  logic [127:0] write_data_q;
  logic         start_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      write_valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      write_valid_q <= wr_valid;
      start_q <= ctl_start;
    end
  end

  always_ff @(posedge clk) begin
    write_plane_q <= wr_plane;
    write_row_q <= wr_row;
    write_octet_q <= wr_octet;
    write_data_q <= wr_data;
  end

  // windows, taken at test start
  // The range guard is kept as the two row enables of the guard box, decoded ahead of
  // the register and held once for each slot, because its fan-out into the guard sums
  // sets the critical path.
  logic [P-1:0] guard_near_q;
  logic [P-1:0] guard_far_q;
  logic [2:0]   outer_range_q;
  logic         guard_doppler_q;
  logic [2:0]   outer_doppler_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      guard_near_q <= '1;
      guard_far_q <= '0;
      outer_range_q <= 3'd3;
      guard_doppler_q <= 1'b1;
      outer_doppler_q <= 3'd3;
    end else if (ctl_start) begin
      guard_near_q <= {P{cfg_gr != 2'd0}};
      guard_far_q <= {P{cfg_gr[1]}};
      outer_range_q <= cfg_hr;
      guard_doppler_q <= cfg_gd;
      outer_doppler_q <= cfg_hd;
    end
  end

  // feedthrough
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ft_out_valid <= 1'b0;
    end else begin
      ft_out_valid <= ft_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ft_out_data <= ft_in_data;
  end

  // sequencing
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

  lane_control #(
    .CELLS_PER_CYCLE (P)
  ) u_control (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .start                (start_q),
    .outer_range          (outer_range_q),
    .outer_doppler        (outer_doppler_q),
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
    .position_valid       (sum_valid),
    .done                 (ctl_done)
  );

  // cube banks
  logic [7:0][63:0] bank_data;

  lane_banks u_banks (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_valid  (write_valid_q),
    .write_plane  (write_plane_q),
    .write_row    (write_row_q),
    .write_octet  (write_octet_q),
    .write_data   (write_data_q),
    .read_enable  (read_enable),
    .read_address (read_address),
    .bank_data    (bank_data)
  );

  // row streams
  logic [P-1:0][15:0] entering;
  logic [P-1:0][15:0] leaving;
  logic [P-1:0][15:0] below;
  logic [P-1:0][15:0] above;
  logic [P-1:0][15:0] centre;
  logic [1:0]         leaving_shift;

  assign leaving_shift = outer_doppler_q[1:0] + 2'd1;

  lane_streams #(
    .CELLS_PER_CYCLE (P)
  ) u_streams (
    .clk           (clk),
    .scan_en       (scan_en),
    .bank_data     (bank_data),
    .rotate        (rotate),
    .load          (load),
    .row_valid     (row_valid),
    .bin_select    (bin_select),
    .phase         (bin_phase),
    .leaving_shift (leaving_shift),
    .entering      (entering),
    .leaving       (leaving),
    .below         (below),
    .above         (above),
    .centre        (centre)
  );

  // column sum memories, two planes in each
  logic [1:0][47:0]   column_read_data;
  logic [1:0][47:0]   column_write_data;
  logic [P-1:0][23:0] column_sum;
  logic [P-1:0][23:0] outer;
  logic [P-1:0][19:0] guard;
  logic [P-1:0][15:0] cut;

  if (P == 4) begin : g_four_planes
    assign column_write_data[0] = {outer[1], outer[0]};
    assign column_write_data[1] = {outer[3], outer[2]};
    for (genvar j = 0; j < 4; j++) begin : g_read
      assign column_sum[j] = column_read_data[j / 2][24 * (j % 2) +: 24];
    end
  end else begin : g_two_planes
    assign column_write_data[0] = {outer[1], outer[0]};
    assign column_write_data[1] = {outer[1], outer[0]};
    for (genvar j = 0; j < 2; j++) begin : g_read
      assign column_sum[j] = column_phase ? column_read_data[1][24 * j +: 24] : column_read_data[0][24 * j +: 24];
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_column
    colsum_ram u_colsum (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (column_write_enable[m]),
      .write_address (column_write_address),
      .write_data    (column_write_data[m]),
      .read_enable   (column_read_enable[m]),
      .read_address  (column_read_address),
      .read_data     (column_read_data[m])
    );
  end

  // window sums, one slot for each cell of a cycle
  for (genvar j = 0; j < P; j++) begin : g_slot
    lane_slot #(
      .CELLS_PER_CYCLE (P)
    ) u_slot (
      .clk           (clk),
      .guard_near    (guard_near_q[j]),
      .guard_far     (guard_far_q[j]),
      .outer_range   (outer_range_q),
      .guard_doppler (guard_doppler_q),
      .enter_live    (enter_live),
      .leave_live    (leave_live),
      .first_row     (first_row),
      .entering      (entering[j]),
      .leaving       (leaving[j]),
      .below         (below[j]),
      .above         (above[j]),
      .centre        (centre[j]),
      .column_sum    (column_sum[j]),
      .outer         (outer[j]),
      .guard         (guard[j]),
      .cut           (cut[j])
    );

    assign sum_data[60 * j +: 60] = {outer[j], guard[j], cut[j]};
  end

endmodule
