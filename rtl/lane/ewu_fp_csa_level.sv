// One carry-save level of the significand product tree.
module ewu_fp_csa_level #(
  parameter int IN_ROWS  = 3,
  parameter int WIDTH    = 48,
  parameter int OUT_ROWS = 2 * (IN_ROWS / 3) + IN_ROWS % 3
) (
  input  logic [IN_ROWS*WIDTH-1:0]  in_rows,
  output logic [OUT_ROWS*WIDTH-1:0] out_rows
);

  localparam int GROUPS = IN_ROWS / 3;

  // FULL ADDER ROWS
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;
    logic [WIDTH-1:0] majority;

    assign x = in_rows[3*g*WIDTH +: WIDTH];
    assign y = in_rows[(3*g+1)*WIDTH +: WIDTH];
    assign z = in_rows[(3*g+2)*WIDTH +: WIDTH];
    assign majority = (x & y) | (x & z) | (y & z);

    assign out_rows[2*g*WIDTH +: WIDTH] = x ^ y ^ z;
    assign out_rows[(2*g+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
  end

  // LEFTOVER ROWS
  for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
    assign out_rows[(r-GROUPS)*WIDTH +: WIDTH] = in_rows[r*WIDTH +: WIDTH];
  end

endmodule
