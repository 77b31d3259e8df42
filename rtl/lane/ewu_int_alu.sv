// INT32 and bitwise operators, in one stage.
module ewu_int_alu
  import ewu_pkg::*;
(
  input  logic [3:0]  op,
  input  logic [31:0] a_value,
  input  logic [31:0] b_value,
  output logic [31:0] result
);

  logic [31:0] sum;
  logic        a_less;
  logic        both_true;

  assign sum = a_value + b_value;
  assign a_less = (a_value[31] != b_value[31]) ? a_value[31] : (a_value[30:0] < b_value[30:0]);
  assign both_true = (a_value != 32'd0) && (b_value != 32'd0);

  always_comb begin
    case (op)
      OP_INT_ADD: result = sum;
      OP_INT_MIN: result = a_less ? a_value : b_value;
      OP_INT_MAX: result = a_less ? b_value : a_value;
      OP_LAND:    result = {31'd0, both_true};
      OP_FIRST:   result = a_value;
      OP_SECOND:  result = b_value;
      default:    result = 32'd0;
    endcase
  end

endmodule
