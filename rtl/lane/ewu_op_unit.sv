// Three-stage operator pipeline for one u window slot.
module ewu_op_unit
  import ewu_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 in_valid,     // register enable only
  input  logic [3:0]           in_op,
  input  logic [31:0]          in_a,         // u value
  input  logic [WINDOW*32-1:0] in_b_window,  // v window values, slot k in bits 32k+31..32k
  input  logic [WINDOW-1:0]    in_b_select,  // one-hot v slot
  output logic [31:0]          out_result    // three clock edges after the inputs
);

  // STAGE ENABLES
  // The valid bits have no reset, because each is rewritten on every edge
  // and is known two cycles after in_valid is.
  logic valid_q1;
  logic valid_q2;
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  always_ff @(posedge clk) begin
    valid_q1 <= in_valid;
    valid_q2 <= valid_q1;
  end

  ewu_clock_gate u_gate_stage1 (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  ewu_clock_gate u_gate_stage2 (
    .clk       (clk),
    .enable    (valid_q1),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  ewu_clock_gate u_gate_stage3 (
    .clk       (clk),
    .enable    (valid_q2),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  // V OPERAND SELECT
  logic [31:0] operand_b;

  always_comb begin
    operand_b = 32'd0;
    for (int k = 0; k < WINDOW; k++) begin
      operand_b = operand_b | (in_b_window[32*k +: 32] & {32{in_b_select[k]}});
    end
  end

  // STAGE 1 REGISTER
  logic [3:0]  op_q;
  logic [31:0] a_q;
  logic [31:0] b_q;

  always_ff @(posedge stage1_clk) begin
    op_q <= in_op;
    a_q <= in_a;
    b_q <= operand_b;
  end

  // FP32 MULTIPLY
  logic [27:0] mul_significand;
  logic [4:0]  mul_shift;
  logic [9:0]  mul_exponent;
  logic        mul_sign;
  logic        mul_nan;
  logic        mul_inf;
  logic        mul_zero;

  ewu_fp_mul u_mul (
    .stage1_clk      (stage1_clk),
    .in_a_fraction   (in_a[22:0]),
    .in_b_fraction   (operand_b[22:0]),
    .a_value         (a_q),
    .b_value         (b_q),
    .out_significand (mul_significand),
    .out_shift       (mul_shift),
    .out_exponent    (mul_exponent),
    .out_sign        (mul_sign),
    .out_nan         (mul_nan),
    .out_inf         (mul_inf),
    .out_zero        (mul_zero)
  );

  // FP32 ADD
  logic [27:0] add_significand;
  logic [4:0]  add_shift;
  logic [9:0]  add_exponent;
  logic        add_sign;
  logic        add_nan;
  logic        add_inf;
  logic        add_zero;

  ewu_fp_add u_add (
    .stage1_clk      (stage1_clk),
    .in_a_magnitude  (in_a[30:0]),
    .in_b_magnitude  (operand_b[30:0]),
    .a_value         (a_q),
    .b_value         (b_q),
    .out_significand (add_significand),
    .out_shift       (add_shift),
    .out_exponent    (add_exponent),
    .out_sign        (add_sign),
    .out_nan         (add_nan),
    .out_inf         (add_inf),
    .out_zero        (add_zero)
  );

  // FP32 MIN AND MAX
  logic [31:0] minmax_result;

  ewu_fp_minmax u_minmax (
    .take_max (op_q == OP_FP_MAX),
    .a_value  (a_q),
    .b_value  (b_q),
    .result   (minmax_result)
  );

  // INTEGER AND BITWISE
  logic [31:0] int_result;

  ewu_int_alu u_int (
    .op      (op_q),
    .a_value (a_q),
    .b_value (b_q),
    .result  (int_result)
  );

  // STAGE 2 SELECT
  // Multiply and add share the rounding stage. Every other operator is done
  // here and passes the last stage in the value field.
  logic        is_mul;
  logic        is_add;
  logic        is_minmax;
  logic [31:0] value_d;

  assign is_mul = op_q == OP_FP_MUL;
  assign is_add = op_q == OP_FP_ADD;
  assign is_minmax = (op_q == OP_FP_MIN) || (op_q == OP_FP_MAX);

  always_comb begin
    if (is_mul) begin
      value_d = {4'd0, mul_significand};
    end else if (is_add) begin
      value_d = {4'd0, add_significand};
    end else if (is_minmax) begin
      value_d = minmax_result;
    end else begin
      value_d = int_result;
    end
  end

  // STAGE 2 REGISTER
  logic [31:0] value_q;
  logic [4:0]  shift_q;
  logic [9:0]  exponent_q;
  logic        sign_q;
  logic        nan_q;
  logic        inf_q;
  logic        zero_q;
  logic        rounded_q;  // 1: multiply or add

  always_ff @(posedge stage2_clk) begin
    value_q <= value_d;
    shift_q <= is_mul ? mul_shift : add_shift;
    exponent_q <= is_mul ? mul_exponent : add_exponent;
    sign_q <= is_mul ? mul_sign : add_sign;
    nan_q <= is_mul ? mul_nan : add_nan;
    inf_q <= is_mul ? mul_inf : add_inf;
    zero_q <= is_mul ? mul_zero : add_zero;
    rounded_q <= is_mul || is_add;
  end

  // ROUND AND PACK
  logic [31:0] fp_result;

  ewu_fp_round u_round (
    .in_significand (value_q[27:0]),
    .in_shift       (shift_q),
    .in_exponent    (exponent_q),
    .in_sign        (sign_q),
    .in_nan         (nan_q),
    .in_inf         (inf_q),
    .in_zero        (zero_q),
    .out_result     (fp_result)
  );

  // STAGE 3 REGISTER
  always_ff @(posedge stage3_clk) begin
    out_result <= rounded_q ? fp_result : value_q;
  end

endmodule
