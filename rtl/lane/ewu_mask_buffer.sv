// Mask stream buffer of one lane: two banks of index pairs, residue register, prefetch and head.
module ewu_mask_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [2:0]   wr_count,
  input  logic         wr_last,
  input  logic [127:0] wr_data,
  output logic [3:0]   head_count,
  output logic         head_end,
  output logic [255:0] head_data,
  input  logic [2:0]   pop_count,
  input  logic         pop_row,
  output logic [2:0]   credit,
  output logic         row_credit
);

  // WRITE POINTER
  // Index j sits in bank j/2 mod 2 at word j/4 mod 128, half j mod 2. An odd write position
  // means that the index below it waits in the residue register for its partner.
  logic [9:0] write_position;
  logic [2:0] write_count;
  logic       residue_held;

  assign write_count = wr_valid ? wr_count : 3'd0;
  assign residue_held = write_position[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_position <= 10'd0;
    end else begin
      write_position <= write_position + {7'd0, write_count};
    end
  end

  // WORD ASSEMBLY
  logic [31:0] residue;
  logic [31:0] combined [5];
  logic [2:0]  total;
  logic [1:0]  word_count;

  always_comb begin
    combined[0] = residue_held ? residue : wr_data[31:0];
    for (int i = 1; i < 4; i++) begin
      combined[i] = residue_held ? wr_data[32*(i-1) +: 32] : wr_data[32*i +: 32];
    end
    combined[4] = wr_data[127:96];
    total = write_count + {2'd0, residue_held};
    word_count = total[2:1];
  end

  // BANK WRITE
  logic [1:0]  bank_wr_en;
  logic [6:0]  bank_wr_addr [2];
  logic [63:0] bank_wr_data [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic rank;
      rank = 1'(b) ^ write_position[1];
      bank_wr_en[b] = {1'b0, rank} < word_count;
      bank_wr_addr[b] = write_position[8:2] + {6'd0, rank && write_position[1]};
      bank_wr_data[b] = rank ? {combined[3], combined[2]} : {combined[1], combined[0]};
    end
  end

  // RESIDUE REGISTER
  logic residue_load;
  logic residue_clk;

  assign residue_load = (write_count != 3'd0) && total[0];

  ewu_clock_gate u_residue_gate (
    .clk       (clk),
    .enable    (residue_load),
    .scan_en   (scan_en),
    .gated_clk (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    case (write_count)
      3'd1:    residue <= wr_data[31:0];
      3'd2:    residue <= wr_data[63:32];
      3'd3:    residue <= wr_data[95:64];
      default: residue <= wr_data[127:96];
    endcase
  end

  // BANK READ
  // The prefetch takes the residue index itself when it reaches it, and the bank word that will
  // hold that index later is then read for its odd half only. The credit of a taken index returns
  // at once, which is safe because an index 512 places on enters the same word only through the
  // residue register again, and that word is written only with an odd partner whose credit waits
  // for the read of the odd half.
  logic [9:0]   read_position;
  logic [2:0]   read_count;
  logic         read_all;
  logic         residue_take;
  logic [1:0]   bank_rd_en;
  logic [6:0]   bank_rd_addr [2];
  logic [127:0] bank_rd_data;

  always_comb begin
    residue_take = residue_held && read_all && (read_count != 3'd0);
    for (int b = 0; b < 2; b++) begin
      logic rank;
      logic covered;
      rank = 1'(b) ^ read_position[1];
      covered = rank ? (read_count > 3'd2 - {2'd0, read_position[0]}) : (read_count != 3'd0);
      bank_rd_en[b] = covered && !(residue_take && write_position[1] == 1'(b));
      bank_rd_addr[b] = read_position[8:2] + {6'd0, rank && read_position[1]};
    end
  end

  // RESIDUE READ
  logic        residue_taken;
  logic        residue_taken_high;  // taken residue belongs to slot 2
  logic [31:0] residue_copy;
  logic        residue_copy_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue_taken <= 1'b0;
      residue_taken_high <= 1'b0;
    end else begin
      residue_taken <= residue_take;
      residue_taken_high <= write_position[1];
    end
  end

  ewu_clock_gate u_residue_copy_gate (
    .clk       (clk),
    .enable    (residue_take),
    .scan_en   (scan_en),
    .gated_clk (residue_copy_clk)
  );

  always_ff @(posedge residue_copy_clk) begin
    residue_copy <= residue;
  end

  // READ SLOTS
  logic [127:0] read_data;

  always_comb begin
    read_data[31:0] = (residue_taken && !residue_taken_high) ? residue_copy : bank_rd_data[31:0];
    read_data[63:32] = bank_rd_data[63:32];
    read_data[95:64] = (residue_taken && residue_taken_high) ? residue_copy : bank_rd_data[95:64];
    read_data[127:96] = bank_rd_data[127:96];
  end

  // BANKS
  ewu_rf_128x64 u_rf0 (
    .clk     (clk),
    .wr_en   (bank_wr_en[0]),
    .wr_addr (bank_wr_addr[0]),
    .wr_data (bank_wr_data[0]),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr[0]),
    .rd_data (bank_rd_data[63:0])
  );

  ewu_rf_128x64 u_rf1 (
    .clk     (clk),
    .wr_en   (bank_wr_en[1]),
    .wr_addr (bank_wr_addr[1]),
    .wr_data (bank_wr_data[1]),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr[1]),
    .rd_data (bank_rd_data[127:64])
  );

  // PREFETCH AND HEAD
  ewu_buf_head #(
    .WIDTH        (32),
    .WORD_ENTRIES (2)
  ) u_head (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_count    (write_count),
    .row_push       (wr_valid && wr_last),
    .row_end        (write_position + {7'd0, write_count}),
    .read_position  (read_position),
    .read_count     (read_count),
    .read_all       (read_all),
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
