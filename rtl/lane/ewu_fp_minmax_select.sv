// FP32 min and max result select.
module ewu_fp_minmax_select
  import ewu_pkg::*;
(
  input  logic        take_max,   // 1: max, 0: min
  input  logic        a_less,     // a orders below b, with -0 below +0
  input  logic        a_is_nan,
  input  logic        b_is_nan,
  input  logic [31:0] a_value,    // subnormals already flushed
  input  logic [31:0] b_value,
  output logic [31:0] result
);

  logic take_a;

  assign take_a = take_max ? !a_less : a_less;
  assign result = (a_is_nan || b_is_nan) ? FP_CANONICAL_NAN : (take_a ? a_value : b_value);

endmodule
