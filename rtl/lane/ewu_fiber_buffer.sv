// Operand stream buffer of one lane: four banks, prefetch and the head of the current row.
module ewu_fiber_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [2:0]   wr_count,
  input  logic         wr_last,
  input  logic [255:0] wr_data,
  output logic [3:0]   head_count,
  output logic         head_end,
  output logic [511:0] head_data,
  input  logic [2:0]   pop_count,
  input  logic         pop_row,
  output logic [2:0]   credit,
  output logic         row_credit
);

  // WRITE POINTER
  logic [9:0] write_position;    // entry j sits in bank j mod 4 at word j/4 mod 128
  logic [2:0] write_count;

  assign write_count = wr_valid ? wr_count : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_position <= 10'd0;
    end else begin
      write_position <= write_position + {7'd0, write_count};
    end
  end

  // BANK WRITE
  logic [3:0]  bank_wr_en;
  logic [6:0]  bank_wr_addr [4];
  logic [63:0] bank_wr_data [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] rank;
      rank = 2'(b) - write_position[1:0];
      bank_wr_en[b] = {1'b0, rank} < write_count;
      bank_wr_addr[b] = write_position[8:2] + {6'd0, 2'(b) < write_position[1:0]};
      bank_wr_data[b] = wr_data[64*rank +: 64];
    end
  end

  // BANK READ
  logic [9:0]   read_position;
  logic [2:0]   read_count;
  logic [3:0]   bank_rd_en;
  logic [6:0]   bank_rd_addr [4];
  logic [255:0] read_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] rank;
      rank = 2'(b) - read_position[1:0];
      bank_rd_en[b] = {1'b0, rank} < read_count;
      bank_rd_addr[b] = read_position[8:2] + {6'd0, 2'(b) < read_position[1:0]};
    end
  end

  // BANKS
  ewu_rf_128x64 u_rf0 (
    .clk     (clk),
    .wr_en   (bank_wr_en[0]),
    .wr_addr (bank_wr_addr[0]),
    .wr_data (bank_wr_data[0]),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr[0]),
    .rd_data (read_data[63:0])
  );

  ewu_rf_128x64 u_rf1 (
    .clk     (clk),
    .wr_en   (bank_wr_en[1]),
    .wr_addr (bank_wr_addr[1]),
    .wr_data (bank_wr_data[1]),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr[1]),
    .rd_data (read_data[127:64])
  );

  ewu_rf_128x64 u_rf2 (
    .clk     (clk),
    .wr_en   (bank_wr_en[2]),
    .wr_addr (bank_wr_addr[2]),
    .wr_data (bank_wr_data[2]),
    .rd_en   (bank_rd_en[2]),
    .rd_addr (bank_rd_addr[2]),
    .rd_data (read_data[191:128])
  );

  ewu_rf_128x64 u_rf3 (
    .clk     (clk),
    .wr_en   (bank_wr_en[3]),
    .wr_addr (bank_wr_addr[3]),
    .wr_data (bank_wr_data[3]),
    .rd_en   (bank_rd_en[3]),
    .rd_addr (bank_rd_addr[3]),
    .rd_data (read_data[255:192])
  );

  // PREFETCH AND HEAD
  ewu_buf_head #(
    .WIDTH        (64),
    .WORD_ENTRIES (1)
  ) u_head (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_count    (write_count),
    .row_push       (wr_valid && wr_last),
    .row_end        (write_position + {7'd0, write_count}),
    .read_position  (read_position),
    .read_count     (read_count),
    .read_all       (),
    .read_data      (read_data),
    .head_count     (head_count),
    .head_end       (head_end),
    .head_data      (head_data),
    .pop_count      (pop_count),
    .pop_row        (pop_row),
    .credit         (credit),
    .row_credit     (row_credit)
  );

endmodule
