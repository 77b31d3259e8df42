// FP32 normalize, round to nearest even and pack, in the last stage.
module ewu_fp_round
  import ewu_pkg::*;
(
  input  logic [27:0] in_significand, // bit 27 weighs 2 ** (in_exponent - 127)
  input  logic [4:0]  in_shift,       // left shift that brings the leading one to bit 27
  input  logic [9:0]  in_exponent,    // biased, two's complement
  input  logic        in_sign,
  input  logic        in_nan,
  input  logic        in_inf,
  input  logic        in_zero,
  output logic [31:0] out_result
);

  // NORMALIZE
  logic [27:0]        normalized;
  logic signed [9:0]  exponent;

  assign normalized = in_significand << in_shift;
  assign exponent = in_exponent - {5'd0, in_shift};

  // ROUND
  logic [23:0] kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic        carry;

  assign kept = normalized[27:4];
  assign guard = normalized[3];
  assign sticky = |normalized[2:0];
  assign round_up = guard && (sticky || kept[0]);
  assign rounded = {1'b0, kept} + {24'd0, round_up};
  assign carry = rounded[24];

  // RANGE
  // Both exponent outcomes are tested before the carry is known. The flush
  // test follows rounding, as the unbounded exponent decides it.
  logic signed [9:0] exponent_up;
  logic signed [9:0] final_exponent;
  logic              underflow;
  logic              overflow;

  assign exponent_up = exponent + 10'sd1;
  assign final_exponent = carry ? exponent_up : exponent;
  assign underflow = carry ? (exponent_up <= 10'sd0) : (exponent <= 10'sd0);
  assign overflow = carry ? (exponent_up >= 10'sd255) : (exponent >= 10'sd255);

  // PACK
  always_comb begin
    if (in_nan) begin
      out_result = FP_CANONICAL_NAN;
    end else if (in_inf || overflow) begin
      out_result = {in_sign, 8'hFF, 23'd0};
    end else if (in_zero || underflow) begin
      out_result = {in_sign, 31'd0};
    end else begin
      out_result = {in_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
