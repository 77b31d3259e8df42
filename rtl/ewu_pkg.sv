// Sizes and codes shared by every level of the unit.
package ewu_pkg;

  // SIZING
  localparam int WINDOW = 4;           // merge window per stream, 2 to 4

  // OPERATOR CODES
  localparam logic [3:0] OP_FP_MUL  = 4'd0;
  localparam logic [3:0] OP_FP_ADD  = 4'd1;
  localparam logic [3:0] OP_FP_MIN  = 4'd2;
  localparam logic [3:0] OP_FP_MAX  = 4'd3;
  localparam logic [3:0] OP_INT_ADD = 4'd4;
  localparam logic [3:0] OP_INT_MIN = 4'd5;
  localparam logic [3:0] OP_INT_MAX = 4'd6;
  localparam logic [3:0] OP_LAND    = 4'd7;
  localparam logic [3:0] OP_FIRST   = 4'd8;
  localparam logic [3:0] OP_SECOND  = 4'd9;

  // MASK MODES
  localparam logic MASK_STRUCTURAL = 1'b0;
  localparam logic MASK_COMPLEMENT = 1'b1;

  // FP32 CONSTANTS
  localparam logic [31:0] FP_CANONICAL_NAN = 32'h7FC0_0000;

  // BUFFER SIZES
  localparam int LANES          = 4;
  localparam int BUFFER_ENTRIES = 512;  // u, v entries and mask indices per lane
  localparam int ROW_SLOTS      = 8;    // row-end queue depth per stream and lane
  localparam int OUT_WORDS      = 64;   // collector words per lane

endpackage
