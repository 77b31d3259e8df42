// FP32 min and max: flush, NaN detection and total order compare.
module ewu_fp_minmax (
  input  logic        take_max,   // 1: max, 0: min
  input  logic [31:0] a_value,
  input  logic [31:0] b_value,
  output logic [31:0] result
);

  // FLUSH SUBNORMALS
  logic [31:0] a_flushed;
  logic [31:0] b_flushed;

  assign a_flushed = (a_value[30:23] == 8'h00) ? {a_value[31], 31'd0} : a_value;
  assign b_flushed = (b_value[30:23] == 8'h00) ? {b_value[31], 31'd0} : b_value;

  // NAN DETECTION
  logic a_is_nan;
  logic b_is_nan;

  assign a_is_nan = (a_value[30:23] == 8'hFF) && (a_value[22:0] != 23'd0);
  assign b_is_nan = (b_value[30:23] == 8'hFF) && (b_value[22:0] != 23'd0);

  // ORDER
  // A negative operand orders below a positive one, zeros included. Between
  // two negatives the larger magnitude is the lesser.
  logic magnitude_less;
  logic magnitude_greater;
  logic a_less;

  assign magnitude_less = a_flushed[30:0] < b_flushed[30:0];
  assign magnitude_greater = a_flushed[30:0] > b_flushed[30:0];

  always_comb begin
    case ({a_flushed[31], b_flushed[31]})
      2'b10:   a_less = 1'b1;
      2'b01:   a_less = 1'b0;
      2'b00:   a_less = magnitude_less;
      default: a_less = magnitude_greater;
    endcase
  end

  // RESULT SELECT
  ewu_fp_minmax_select u_select (
    .take_max (take_max),
    .a_less   (a_less),
    .a_is_nan (a_is_nan),
    .b_is_nan (b_is_nan),
    .a_value  (a_flushed),
    .b_value  (b_flushed),
    .result   (result)
  );

endmodule
