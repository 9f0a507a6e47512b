module cfar_log2 #(
  parameter int WIDTH = 27
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [11:0]      log_value
);

  localparam int KW = 5;

  // leading one and the seven bits below it
  logic [KW-1:0] lead;
  logic          nonzero;
  logic [6:0]    mantissa;
  logic [WIDTH+6:0] padded;

  always_comb begin
    lead = '0;
    nonzero = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        lead = KW'(i);
        nonzero = 1'b1;
      end
    end
  end

  assign padded = {value, 7'b0};
  assign mantissa = 7'(padded >> lead);

  logic [KW-1:0] lead_q;
  logic [6:0]    mantissa_q;
  logic          nonzero_q;

  always_ff @(posedge clk) begin
    lead_q <= lead;
    mantissa_q <= mantissa;
    nonzero_q <= nonzero;
  end

  // piecewise correction, one entry per four mantissa steps
  logic [3:0] correction;

  always_comb begin
    case (mantissa_q[6:2])
      5'd0:  correction = 4'd1;
      5'd1:  correction = 4'd2;
      5'd2:  correction = 4'd4;
      5'd3:  correction = 4'd5;
      5'd4:  correction = 4'd6;
      5'd5:  correction = 4'd7;
      5'd6:  correction = 4'd8;
      5'd7:  correction = 4'd9;
      5'd8:  correction = 4'd10;
      5'd9:  correction = 4'd10;
      5'd10: correction = 4'd10;
      5'd11: correction = 4'd11;
      5'd12: correction = 4'd11;
      5'd13: correction = 4'd11;
      5'd14: correction = 4'd11;
      5'd15: correction = 4'd11;
      5'd16: correction = 4'd11;
      5'd17: correction = 4'd11;
      5'd18: correction = 4'd10;
      5'd19: correction = 4'd10;
      5'd20: correction = 4'd9;
      5'd21: correction = 4'd9;
      5'd22: correction = 4'd8;
      5'd23: correction = 4'd8;
      5'd24: correction = 4'd7;
      5'd25: correction = 4'd6;
      5'd26: correction = 4'd5;
      5'd27: correction = 4'd5;
      5'd28: correction = 4'd4;
      5'd29: correction = 4'd3;
      5'd30: correction = 4'd2;
      default: correction = 4'd1;
    endcase
  end

  // mantissa plus correction carries into the exponent only at mantissa 127, where the
  // correction is 1, so the exponent takes a plain increment beside the 7-bit add.
  logic       exponent_carry;
  logic [6:0] corrected;

  assign exponent_carry = &mantissa_q;
  assign corrected = mantissa_q + 7'(correction);

  always_ff @(posedge clk) begin
    if (nonzero_q) begin
      log_value <= {lead_q + KW'(exponent_carry), corrected};
    end else begin
      log_value <= '0;
    end
  end

endmodule
