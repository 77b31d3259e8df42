// One 64x256 single-port buffer bank.
module ewu_ram_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         wr_en,
  input  logic [5:0]   addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data
);

  fakeram7_64x256 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (wr_en),
    .addr_in(addr),
    .wd_in  (wr_data),
    .rd_out (rd_data)
  );

endmodule
