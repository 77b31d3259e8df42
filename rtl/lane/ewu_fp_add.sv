// FP32 add up to the unrounded significand, over the first two stages.
module ewu_fp_add (
  input  logic        stage1_clk,      // gated clock of the first stage register
  input  logic [30:0] in_a_magnitude,  // stage 1 operands, sign dropped
  input  logic [30:0] in_b_magnitude,
  input  logic [31:0] a_value,         // stage 2 operands, registered
  input  logic [31:0] b_value,
  output logic [27:0] out_significand, // bit 27 weighs 2 ** (out_exponent - 127)
  output logic [4:0]  out_shift,
  output logic [9:0]  out_exponent,    // biased, two's complement
  output logic        out_sign,
  output logic        out_nan,
  output logic        out_inf,
  output logic        out_zero
);

  // UNPACK
  // A zero exponent reads as zero, so a subnormal loses its fraction here.
  logic        a_normal;
  logic        b_normal;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_normal = in_a_magnitude[30:23] != 8'h00;
  assign b_normal = in_b_magnitude[30:23] != 8'h00;
  assign a_significand = {a_normal, in_a_magnitude[22:0] & {23{a_normal}}};
  assign b_significand = {b_normal, in_b_magnitude[22:0] & {23{b_normal}}};

  // ORDER BY MAGNITUDE
  // The raw compare may misorder two subnormals, which both read as zero.
  logic        b_larger;
  logic [23:0] large_significand;
  logic [23:0] small_significand;

  assign b_larger = in_b_magnitude > in_a_magnitude;
  assign large_significand = b_larger ? b_significand : a_significand;
  assign small_significand = b_larger ? a_significand : b_significand;

  // ALIGNMENT DISTANCE
  logic [8:0] a_minus_b;
  logic [8:0] b_minus_a;
  logic [7:0] distance;
  logic [4:0] shift;

  assign a_minus_b = {1'b0, in_a_magnitude[30:23]} - {1'b0, in_b_magnitude[30:23]};
  assign b_minus_a = {1'b0, in_b_magnitude[30:23]} - {1'b0, in_a_magnitude[30:23]};
  assign distance = b_larger ? b_minus_a[7:0] : a_minus_b[7:0];
  assign shift = (distance > 8'd26) ? 5'd26 : distance[4:0];

  // ALIGN
  // Guard and round bits follow the significand, and every bit shifted past
  // them joins the sticky bit.
  logic [49:0] shifted;
  logic [26:0] small_aligned;

  assign shifted = {small_significand, 26'd0} >> shift;
  assign small_aligned = {shifted[49:24], |shifted[23:0]};

  // STAGE 1 REGISTER
  logic [23:0] large_significand_q;
  logic [26:0] small_aligned_q;
  logic        b_larger_q;

  always_ff @(posedge stage1_clk) begin
    large_significand_q <= large_significand;
    small_aligned_q <= small_aligned;
    b_larger_q <= b_larger;
  end

  // ADD OR SUBTRACT
  // The large operand is never below the small one, so the difference is
  // never negative.
  logic        subtract;
  logic [27:0] addend;
  logic [27:0] sum;

  assign subtract = a_value[31] ^ b_value[31];
  assign addend = {1'b0, small_aligned_q} ^ {28{subtract}};
  assign sum = {1'b0, large_significand_q, 3'b000} + addend + {27'd0, subtract};

  // NORMALIZATION DISTANCE
  // The low padding of ones bounds the count; a zero sum is flagged apart.
  ewu_fp_lzc u_lzc (
    .value ({sum, 4'b1111}),
    .count (out_shift)
  );

  assign out_significand = sum;

  // EXPONENT
  logic [7:0] large_exponent;

  assign large_exponent = b_larger_q ? b_value[30:23] : a_value[30:23];
  assign out_exponent = {2'b00, large_exponent} + 10'd1;

  // SPECIAL OPERANDS
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;
  logic cancel;

  assign a_zero = a_value[30:23] == 8'h00;
  assign b_zero = b_value[30:23] == 8'h00;
  assign a_inf = (a_value[30:23] == 8'hFF) && (a_value[22:0] == 23'd0);
  assign b_inf = (b_value[30:23] == 8'hFF) && (b_value[22:0] == 23'd0);
  assign a_nan = (a_value[30:23] == 8'hFF) && (a_value[22:0] != 23'd0);
  assign b_nan = (b_value[30:23] == 8'hFF) && (b_value[22:0] != 23'd0);
  assign cancel = subtract && (a_value[30:0] == b_value[30:0]);

  // An exact zero sum is +0 unless both operands are -0.
  assign out_nan = a_nan || b_nan || (a_inf && b_inf && subtract);
  assign out_inf = (a_inf || b_inf) && !out_nan;
  assign out_zero = (a_zero && b_zero) || cancel;
  assign out_sign = out_zero ? (a_value[31] & b_value[31]) : (b_larger_q ? b_value[31] : a_value[31]);

endmodule
