// FP32 multiply up to the unrounded significand, over the first two stages.
module ewu_fp_mul (
  input  logic        stage1_clk,      // gated clock of the first stage register
  input  logic [22:0] in_a_fraction,   // stage 1 operands
  input  logic [22:0] in_b_fraction,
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

  localparam int WIDTH = 48;

  // PARTIAL PRODUCTS
  // Both hidden bits are taken as 1. A zero or subnormal operand is caught by
  // the stage 2 flags, which override the product.
  logic [23:0]          a_significand;
  logic [23:0]          b_significand;
  logic [24*WIDTH-1:0]  level0;

  assign a_significand = {1'b1, in_a_fraction};
  assign b_significand = {1'b1, in_b_fraction};

  for (genvar i = 0; i < 24; i++) begin : g_partial
    logic [WIDTH-1:0] shifted;

    assign shifted = {{(WIDTH-24){1'b0}}, a_significand} << i;
    assign level0[i*WIDTH +: WIDTH] = b_significand[i] ? shifted : '0;
  end

  // CARRY-SAVE TREE
  // Six levels stay in stage 1 and the last one moves to stage 2, which has
  // time to spare before the carry-propagate adder.
  logic [16*WIDTH-1:0] level1;
  logic [11*WIDTH-1:0] level2;
  logic [8*WIDTH-1:0]  level3;
  logic [6*WIDTH-1:0]  level4;
  logic [4*WIDTH-1:0]  level5;
  logic [3*WIDTH-1:0]  level6;

  ewu_fp_csa_level #(.IN_ROWS(24), .WIDTH(WIDTH)) u_level1 (.in_rows(level0), .out_rows(level1));
  ewu_fp_csa_level #(.IN_ROWS(16), .WIDTH(WIDTH)) u_level2 (.in_rows(level1), .out_rows(level2));
  ewu_fp_csa_level #(.IN_ROWS(11), .WIDTH(WIDTH)) u_level3 (.in_rows(level2), .out_rows(level3));
  ewu_fp_csa_level #(.IN_ROWS(8),  .WIDTH(WIDTH)) u_level4 (.in_rows(level3), .out_rows(level4));
  ewu_fp_csa_level #(.IN_ROWS(6),  .WIDTH(WIDTH)) u_level5 (.in_rows(level4), .out_rows(level5));
  ewu_fp_csa_level #(.IN_ROWS(4),  .WIDTH(WIDTH)) u_level6 (.in_rows(level5), .out_rows(level6));

  // STAGE 1 REGISTER
  // Bits that the tree always leaves at zero are not registered: the top bit
  // of the first row, the seven low bits of the second, and the low 22 and
  // top two bits of the third.
  logic [46:0] row0_q;
  logic [47:7] row1_q;
  logic [45:22] row2_q;

  always_ff @(posedge stage1_clk) begin
    row0_q <= level6[46:0];
    row1_q <= level6[WIDTH+47:WIDTH+7];
    row2_q <= level6[2*WIDTH+45:2*WIDTH+22];
  end

  // LAST LEVEL
  logic [3*WIDTH-1:0] rows;
  logic [2*WIDTH-1:0] level7;

  assign rows = {2'b00, row2_q, 22'd0, row1_q, 7'd0, 1'b0, row0_q};

  ewu_fp_csa_level #(.IN_ROWS(3), .WIDTH(WIDTH)) u_level7 (.in_rows(rows), .out_rows(level7));

  // PRODUCT
  logic [WIDTH-1:0] product;

  assign product = level7[WIDTH-1:0] + level7[2*WIDTH-1:WIDTH];

  // The product lies in [1, 4), so at most one left shift remains for the
  // rounding stage. Bits below 21 only feed the sticky bit.
  assign out_significand = {product[47:21], |product[20:0]};
  assign out_shift = {4'b0000, ~product[47]};

  // EXPONENT
  logic [9:0] a_exponent;
  logic [9:0] b_exponent;

  assign a_exponent = {2'b00, a_value[30:23]};
  assign b_exponent = {2'b00, b_value[30:23]};
  assign out_exponent = a_exponent + b_exponent - 10'd126;

  // SPECIAL OPERANDS
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;

  assign a_zero = a_value[30:23] == 8'h00;
  assign b_zero = b_value[30:23] == 8'h00;
  assign a_inf = (a_value[30:23] == 8'hFF) && (a_value[22:0] == 23'd0);
  assign b_inf = (b_value[30:23] == 8'hFF) && (b_value[22:0] == 23'd0);
  assign a_nan = (a_value[30:23] == 8'hFF) && (a_value[22:0] != 23'd0);
  assign b_nan = (b_value[30:23] == 8'hFF) && (b_value[22:0] != 23'd0);

  assign out_sign = a_value[31] ^ b_value[31];
  assign out_nan = a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
  assign out_inf = (a_inf || b_inf) && !out_nan;
  assign out_zero = (a_zero || b_zero) && !out_nan;

endmodule
