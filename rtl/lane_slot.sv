module lane_slot #(
  parameter int CELLS_PER_CYCLE = 4
) (
  input  logic        clk,
  input  logic        guard_near,
  input  logic        guard_far,
  input  logic [2:0]  outer_range,
  input  logic        guard_doppler,
  input  logic        enter_live,
  input  logic        leave_live,
  input  logic        first_row,
  input  logic [15:0] entering,
  input  logic [15:0] leaving,
  input  logic [15:0] below,
  input  logic [15:0] above,
  input  logic [15:0] centre,
  input  logic [23:0] column_sum,
  output logic [23:0] outer,
  output logic [19:0] guard,
  output logic [15:0] cut
);

  // Every delay below is counted in cycles. With two cells a cycle a plane comes round
  // every second cycle, so each delay of one position is two registers long.
  localparam int PHASES = 4 / CELLS_PER_CYCLE;
  localparam int DIFFERENCE_DEPTH = 16 * PHASES;
  localparam int ROWS_DEPTH = 4 * PHASES;
  localparam int CUT_DEPTH = 2 * PHASES + 2;

  // entering minus leaving row
  logic [DIFFERENCE_DEPTH-1:0][16:0] difference_q;

  always_ff @(posedge clk) begin
    difference_q[0] <= {1'b0, entering} - {1'b0, leaving};
    for (int i = 1; i < DIFFERENCE_DEPTH; i++) begin
      difference_q[i] <= difference_q[i - 1];
    end
  end

  // range window taps, registered
  logic [16:0] enter_value;
  logic [16:0] leave_value;
  logic [16:0] enter_q;
  logic [16:0] leave_q;

  always_comb begin
    enter_value = difference_q[8 * PHASES - 1];
    leave_value = difference_q[9 * PHASES - 1];
    for (int h = 1; h < 8; h++) begin
      if (outer_range == 3'(h)) begin
        enter_value = difference_q[(8 - h) * PHASES - 1];
        leave_value = difference_q[(9 + h) * PHASES - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    enter_q <= enter_value;
    leave_q <= leave_value;
  end

  // running range sum
  // The sum runs on across row ends and is only exact at interior range bins. It is held
  // at zero until the first value of the pass reaches the entering tap, and the leaving
  // tap is masked until the pass reaches it, so older contents never enter the sum.
  logic [PHASES-1:0][20:0] range_sum_q;
  logic [20:0]             range_sum_grown;
  logic [20:0]             range_sum_next;
  logic [20:0]             enter_wide;
  logic [20:0]             leave_wide;

  assign enter_wide = {{4{enter_q[16]}}, enter_q};
  assign leave_wide = {{4{leave_q[16]}}, leave_q} & {21{leave_live}};
  assign range_sum_grown = range_sum_q[PHASES - 1] + enter_wide - leave_wide;
  assign range_sum_next = range_sum_grown & {21{enter_live}};

  always_ff @(posedge clk) begin
    range_sum_q[0] <= range_sum_next;
    for (int i = 1; i < PHASES; i++) begin
      range_sum_q[i] <= range_sum_q[i - 1];
    end
  end

  // guard rows
  logic [PHASES-1:0][15:0]     below_q;
  logic [PHASES-1:0][16:0]     pair_q;
  logic [ROWS_DEPTH-1:0][17:0] rows_q;

  always_ff @(posedge clk) begin
    below_q[0] <= below;
    for (int i = 1; i < PHASES; i++) begin
      below_q[i] <= below_q[i - 1];
    end
    pair_q[0] <= ({1'b0, below_q[PHASES - 1]} + {1'b0, above}) & {17{guard_doppler}};
    for (int i = 1; i < PHASES; i++) begin
      pair_q[i] <= pair_q[i - 1];
    end
    rows_q[0] <= {2'b0, centre} + {1'b0, pair_q[PHASES - 1]};
    for (int i = 1; i < ROWS_DEPTH; i++) begin
      rows_q[i] <= rows_q[i - 1];
    end
  end

  // guard box
  // rows_q[k * PHASES] holds range bin r + 2 - k of the position being finished. The
  // four older rows of the box are added one cycle ahead from the taps before them, so
  // only the newest far row is added in the last cycle.
  logic [17:0] near_high;
  logic [17:0] near_low;
  logic [17:0] far_low;
  logic [19:0] guard_older;
  logic [19:0] guard_older_q;
  logic [17:0] far_high;
  logic [19:0] guard_next;

  assign near_high = rows_q[PHASES - 1] & {18{guard_near}};
  assign near_low = rows_q[3 * PHASES - 1] & {18{guard_near}};
  assign far_low = rows_q[4 * PHASES - 1] & {18{guard_far}};
  assign guard_older = 20'(rows_q[2 * PHASES - 1]) + 20'(near_high) + 20'(near_low) + 20'(far_low);

  always_ff @(posedge clk) begin
    guard_older_q <= guard_older;
  end

  assign far_high = rows_q[0] & {18{guard_far}};
  assign guard_next = guard_older_q + 20'(far_high);

  // cell under test
  logic [CUT_DEPTH-1:0][15:0] centre_q;

  always_ff @(posedge clk) begin
    centre_q[0] <= centre;
    for (int i = 1; i < CUT_DEPTH; i++) begin
      centre_q[i] <= centre_q[i - 1];
    end
  end

  // column sum update
  // The first row of a pass writes without using the read data, so the memory needs no clear.
  logic [23:0] column_q;
  logic [23:0] column_kept;
  logic [23:0] range_sum_wide;
  logic [23:0] outer_q;
  logic [19:0] guard_q;

  always_ff @(posedge clk) begin
    column_q <= column_sum;
  end

  assign column_kept = column_q & {24{!first_row}};
  assign range_sum_wide = {{3{range_sum_q[PHASES - 1][20]}}, range_sum_q[PHASES - 1]};

  always_ff @(posedge clk) begin
    outer_q <= column_kept + range_sum_wide;
    guard_q <= guard_next;
  end

  assign outer = outer_q;
  assign guard = guard_q;
  assign cut = centre_q[CUT_DEPTH - 1];

endmodule
