// Write arbitration, two-entry skid and written-word flags of one collector buffer.
module ewu_collector_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,            // a queued half-beat for this buffer
  input  logic [5:0]   push_word,
  input  logic [255:0] push_data,
  input  logic         read,
  input  logic [5:0]   read_word,
  input  logic [63:0]  read_select,     // read_word, one-hot
  output logic         read_word_in,    // the word at read_word holds its half-beat
  output logic         skid_valid,
  output logic         skid_full,
  output logic         ram_enable,
  output logic         ram_wr_en,
  output logic [5:0]   ram_addr,
  output logic [255:0] ram_wr_data
);

  logic [1:0]   skid_fill;
  logic         skid_head;              // slot of the oldest entry
  logic         skid_tail;              // slot of the next entry
  logic [5:0]   slot0_word;
  logic [255:0] slot0_data;
  logic [5:0]   slot1_word;
  logic [255:0] slot1_data;
  logic [5:0]   head_slot_word;
  logic [255:0] head_slot_data;
  logic [1:0]   slot_store;
  logic [1:0]   slot_clk;
  logic [63:0]  word_in;                // the word holds its half-beat
  logic [63:0]  word_in_next;
  logic         read_late;              // a read or a write in the last cycle, at late_word
  logic         write_late;
  logic [5:0]   late_word;
  logic         want_write;

  logic       write;
  logic [5:0] write_word;
  logic       pop;
  logic       store;

  assign skid_valid = skid_fill != 2'd0;
  assign skid_full = skid_fill[1];

  // WRITE ARBITRATION
  // A read takes the buffer. A write drains the skid first, so words of one buffer are written in order.
  assign write = want_write && !read;
  assign head_slot_word = skid_head ? slot1_word : slot0_word;
  assign head_slot_data = skid_head ? slot1_data : slot0_data;
  assign write_word = skid_valid ? head_slot_word : push_word;
  assign pop = write && skid_valid;
  assign store = push && (skid_valid || read);

  assign ram_enable = read || write;
  assign ram_wr_en = write;
  assign ram_addr = read ? read_word : write_word;
  assign ram_wr_data = skid_valid ? head_slot_data : push_data;

  // SKID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_fill <= 2'd0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else begin
      skid_fill <= skid_fill + {1'b0, store} - {1'b0, pop};
      if (pop) begin
        skid_head <= !skid_head;
      end
      if (store) begin
        skid_tail <= !skid_tail;
      end
    end
  end

  assign slot_store = {store && skid_tail, store && !skid_tail};

  ewu_clock_gate u_gate_slot0 (
    .clk       (clk),
    .enable    (slot_store[0]),
    .scan_en   (scan_en),
    .gated_clk (slot_clk[0])
  );

  ewu_clock_gate u_gate_slot1 (
    .clk       (clk),
    .enable    (slot_store[1]),
    .scan_en   (scan_en),
    .gated_clk (slot_clk[1])
  );

  always_ff @(posedge slot_clk[0]) begin
    slot0_word <= push_word;
    slot0_data <= push_data;
  end

  always_ff @(posedge slot_clk[1]) begin
    slot1_word <= push_word;
    slot1_data <= push_data;
  end

  // WRITTEN WORDS
  // The flags take a read or a write one cycle late, so the late read decision drives no flag. A
  // word written in the last cycle counts as written through the registered compare. A flag left
  // set for a word read in the last cycle is harmless, since the head word moves on or its A is
  // marked done.
  assign want_write = skid_valid || push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_late <= 1'b0;
      write_late <= 1'b0;
    end else begin
      read_late <= read;
      write_late <= write;
    end
  end

  always_ff @(posedge clk) begin
    late_word <= read ? read_word : write_word;
  end

  always_comb begin
    word_in_next = word_in;
    if (read_late) begin
      word_in_next[late_word] = 1'b0;
    end
    if (write_late) begin
      word_in_next[late_word] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_in <= '0;
    end else begin
      word_in <= word_in_next;
    end
  end

  assign read_word_in = |(word_in & read_select) || (write_late && late_word == read_word);

  // NO LOST WRITE
  // Checks start once this level has been held in reset for seven cycles, so neither a
  // random start state nor a random bit in the reset pipeline is judged.
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 3'd7) begin
      reset_cycles <= rst_n ? 3'd0 : reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles == 3'd7) begin
      assert (!(store && skid_full && !pop));
      assert (!(read && read_late && read_word == late_word));
    end
  end

endmodule
