// Leading zero count of a nonzero 32-bit word, built as a tree of halves.
module ewu_fp_lzc (
  input  logic [31:0] value,
  output logic [4:0]  count
);

  // PAIRS
  logic [15:0]    any2;
  logic [15:0]    count2;

  for (genvar i = 0; i < 16; i++) begin : g_pair
    assign any2[i] = value[2*i+1] | value[2*i];
    assign count2[i] = ~value[2*i+1];
  end

  // NIBBLES
  logic [7:0]     any4;
  logic [7:0][1:0] count4;

  for (genvar i = 0; i < 8; i++) begin : g_nibble
    assign any4[i] = any2[2*i+1] | any2[2*i];
    assign count4[i] = any2[2*i+1] ? {1'b0, count2[2*i+1]} : {1'b1, count2[2*i]};
  end

  // BYTES
  logic [3:0]     any8;
  logic [3:0][2:0] count8;

  for (genvar i = 0; i < 4; i++) begin : g_byte
    assign any8[i] = any4[2*i+1] | any4[2*i];
    assign count8[i] = any4[2*i+1] ? {1'b0, count4[2*i+1]} : {1'b1, count4[2*i]};
  end

  // HALF WORDS
  logic [1:0]     any16;
  logic [1:0][3:0] count16;

  for (genvar i = 0; i < 2; i++) begin : g_half
    assign any16[i] = any8[2*i+1] | any8[2*i];
    assign count16[i] = any8[2*i+1] ? {1'b0, count8[2*i+1]} : {1'b1, count8[2*i]};
  end

  // WORD
  assign count = any16[1] ? {1'b0, count16[1]} : {1'b1, count16[0]};

endmodule
