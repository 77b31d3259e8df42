// Prefetch queue, head registers and row-end queue of one stream buffer.
module ewu_buf_head #(
  parameter int WIDTH        = 64,  // bits per entry
  parameter int WORD_ENTRIES = 1    // entries per bank word
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [2:0]         write_count,     // entries written to the banks this cycle
  input  logic               row_push,
  input  logic [9:0]         row_end,         // position after the last entry of the pushed row
  output logic [9:0]         read_position,   // first entry read this cycle
  output logic [2:0]         read_count,      // entries read this cycle, 0..4
  output logic               read_all,        // this read takes every written entry
  input  logic [4*WIDTH-1:0] read_data,       // slot s holds the read entry whose position is s mod 4
  output logic [3:0]         head_count,
  output logic               head_end,
  output logic [8*WIDTH-1:0] head_data,
  input  logic [2:0]         pop_count,
  input  logic               pop_row,
  output logic [2:0]         credit,
  output logic               row_credit
);

  localparam logic [4:0] PREFETCH_ENTRIES = 5'd12;  // head, queue and one read in flight

  // STATE
  logic [9:0]       head_position;   // stream position of head entry 0
  logic [3:0]       head_fill;       // entries held in the head, 0..8
  logic [WIDTH-1:0] head_slot [8];
  logic [WIDTH-1:0] queue_slot [4];  // entry at position s mod 4 in slot s
  logic [3:0]       queue_valid;
  logic [2:0]       queue_fill;
  logic [3:0]       arrival_valid;   // slots of read_data that carry entries this cycle
  logic [2:0]       arrival_fill;
  logic [9:0]       read_pointer;
  logic [9:0]       unread;          // entries written and not yet read
  logic [9:0]       row_end_slot [8];
  logic [2:0]       row_read;
  logic [2:0]       row_write;
  logic [3:0]       row_fill;

  // READ ISSUE
  logic [4:0] occupancy;
  logic [4:0] space;
  logic [2:0] read_limit;

  always_comb begin
    occupancy = {1'b0, head_fill} + {2'b00, queue_fill} + {2'b00, arrival_fill};
    space = PREFETCH_ENTRIES - occupancy;
    read_limit = 3'd4;
    if (WORD_ENTRIES == 2 && read_pointer[0]) begin
      read_limit = 3'd3;
    end
    read_count = read_limit;
    if (unread < {7'd0, read_count}) begin
      read_count = unread[2:0];
    end
    if (space < {2'b00, read_count}) begin
      read_count = space[2:0];
    end
    read_all = unread == {7'd0, read_count};
  end

  assign read_position = read_pointer;

  // REFILL AMOUNT
  logic [3:0] supply;
  logic [3:0] refill;
  logic [3:0] fill_after;  // head entries after refill, before the pop

  always_comb begin
    supply = {1'b0, queue_fill} + {1'b0, arrival_fill};
    refill = 4'd4;
    if (supply < refill) begin
      refill = supply;
    end
    if (4'd8 - head_fill < refill) begin
      refill = 4'd8 - head_fill;
    end
    fill_after = head_fill + refill;
  end

  // QUEUE SLOT UPDATE
  logic [1:0] queue_start;
  logic [3:0] queue_keep;
  logic [3:0] queue_load;
  logic [3:0] queue_valid_next;

  always_comb begin
    queue_start = head_position[1:0] + head_fill[1:0];
    for (int s = 0; s < 4; s++) begin
      logic [1:0] queue_offset;
      logic [1:0] arrival_rank;
      logic [3:0] arrival_offset;
      queue_offset = 2'(s) - queue_start;
      arrival_rank = 2'(s) - queue_start - queue_fill[1:0];
      arrival_offset = {1'b0, queue_fill} + {2'b00, arrival_rank};
      queue_keep[s] = queue_valid[s] && ({2'b00, queue_offset} >= refill);
      queue_load[s] = arrival_valid[s] && (arrival_offset >= refill);
      queue_valid_next[s] = queue_keep[s] || queue_load[s];
    end
  end

  // REFILL SOURCE
  // A queued entry is older than the arriving entry of the same slot, so it goes first.
  logic [WIDTH-1:0] source [4];
  logic [WIDTH-1:0] source_turned [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      source[s] = queue_valid[s] ? queue_slot[s] : read_data[s*WIDTH +: WIDTH];
    end
    for (int t = 0; t < 4; t++) begin
      source_turned[t] = source[2'(t) + head_position[1:0]];
    end
  end

  // HEAD WITH REFILL, BEFORE THE POP
  logic [WIDTH-1:0] merged [12];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      merged[i] = (4'(i) < head_fill) ? head_slot[i] : source_turned[i % 4];
    end
    for (int i = 8; i < 12; i++) begin
      merged[i] = source_turned[i - 8];
    end
  end

  // HEAD SHIFT BY THE POP
  // pop_count arrives late, so every choice below is made in advance and the pop selects among them.
  logic [WIDTH-1:0] head_next [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      case (pop_count)
        3'd0:    head_next[k] = merged[k];
        3'd1:    head_next[k] = merged[k + 1];
        3'd2:    head_next[k] = merged[k + 2];
        3'd3:    head_next[k] = merged[k + 3];
        default: head_next[k] = merged[k + 4];
      endcase
    end
  end

  // HEAD DATA REGISTERS
  for (genvar k = 0; k < 8; k++) begin : g_head
    logic gated_clk;

    ewu_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_after > 4'(k)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge gated_clk) begin
      entry <= head_next[k];
    end

    assign head_slot[k] = entry;
    assign head_data[k*WIDTH +: WIDTH] = entry;
  end

  // QUEUE DATA REGISTERS
  for (genvar s = 0; s < 4; s++) begin : g_queue
    logic gated_clk;

    ewu_clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_load[s]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge gated_clk) begin
      entry <= read_data[s*WIDTH +: WIDTH];
    end

    assign queue_slot[s] = entry;
  end

  // ROW-END QUEUE
  // The ends of the current and the following row are kept in registers of their own, so that the
  // late pop_row only selects between two prepared pairs.
  logic [9:0] current_end;
  logic [9:0] following_end;
  logic       current_known;
  logic       following_known;
  logic [9:0] current_remaining;
  logic [9:0] following_length;
  logic       current_reach;
  logic [3:0] fill_after_row;
  logic       following_reach;
  logic [3:0] count_stay;
  logic [3:0] count_row;

  always_comb begin
    current_known = row_fill != 4'd0;
    following_known = row_fill > 4'd1;
    current_remaining = current_end - head_position;
    following_length = following_end - current_end;
    current_reach = current_known && (current_remaining <= {6'd0, fill_after});
    fill_after_row = fill_after - current_remaining[3:0];
    following_reach = following_known && (following_length <= {6'd0, fill_after_row});
    count_stay = current_reach ? current_remaining[3:0] : fill_after;
    count_row = following_reach ? following_length[3:0] : fill_after_row;
  end

  always_ff @(posedge clk) begin
    if (row_push) begin
      row_end_slot[row_write] <= row_end;
    end
  end

  logic [9:0] end_at_read;
  logic [9:0] end_after_read;
  logic [9:0] end_second_after_read;

  always_comb begin
    end_at_read = row_end_slot[row_read];
    if (row_push && row_write == row_read) begin
      end_at_read = row_end;
    end
    end_after_read = row_end_slot[row_read + 3'd1];
    if (row_push && row_write == row_read + 3'd1) begin
      end_after_read = row_end;
    end
    end_second_after_read = row_end_slot[row_read + 3'd2];
    if (row_push && row_write == row_read + 3'd2) begin
      end_second_after_read = row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_row) begin
      current_end <= end_after_read;
      following_end <= end_second_after_read;
    end else begin
      current_end <= end_at_read;
      following_end <= end_after_read;
    end
  end

  // POP CANDIDATES
  logic [9:0] position_next;
  logic [2:0] position_low;
  logic [7:0] position_high_up;

  assign position_high_up = head_position[9:2] + 8'd1;
  logic [3:0] fill_next;
  logic [3:0] count_next;

  always_comb begin
    position_low = {1'b0, head_position[1:0]} + pop_count;
    position_next = {position_low[2] ? position_high_up : head_position[9:2], position_low[1:0]};
    case (pop_count)
      3'd0:    fill_next = fill_after;
      3'd1:    fill_next = fill_after - 4'd1;
      3'd2:    fill_next = fill_after - 4'd2;
      3'd3:    fill_next = fill_after - 4'd3;
      default: fill_next = fill_after - 4'd4;
    endcase
    case (pop_count)
      3'd0:    count_next = count_stay;
      3'd1:    count_next = count_stay - 4'd1;
      3'd2:    count_next = count_stay - 4'd2;
      3'd3:    count_next = count_stay - 4'd3;
      default: count_next = count_stay - 4'd4;
    endcase
    if (pop_row) begin
      count_next = count_row;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_position <= 10'd0;
      head_fill <= 4'd0;
      queue_valid <= 4'd0;
      queue_fill <= 3'd0;
      arrival_valid <= 4'd0;
      arrival_fill <= 3'd0;
      read_pointer <= 10'd0;
      unread <= 10'd0;
      row_read <= 3'd0;
      row_write <= 3'd0;
      row_fill <= 4'd0;
      head_count <= 4'd0;
      head_end <= 1'b0;
      credit <= 3'd0;
      row_credit <= 1'b0;
    end else begin
      head_position <= position_next;
      head_fill <= fill_next;
      queue_valid <= queue_valid_next;
      queue_fill <= 3'(supply - refill);
      for (int s = 0; s < 4; s++) begin
        logic [1:0] read_rank;
        read_rank = 2'(s) - read_pointer[1:0];
        arrival_valid[s] <= {1'b0, read_rank} < read_count;
      end
      arrival_fill <= read_count;
      read_pointer <= read_pointer + {7'd0, read_count};
      unread <= unread + {7'd0, write_count} - {7'd0, read_count};
      if (row_push) begin
        row_write <= row_write + 3'd1;
      end
      if (pop_row) begin
        row_read <= row_read + 3'd1;
      end
      row_fill <= row_fill + {3'd0, row_push} - {3'd0, pop_row};
      head_count <= count_next;
      head_end <= pop_row ? following_reach : current_reach;
      credit <= read_count;
      row_credit <= pop_row;
    end
  end

  // CHECKS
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
      assert (pop_count <= 3'd4 && {1'b0, pop_count} <= head_count);
      assert (!pop_row || (head_end && {1'b0, pop_count} == head_count));
      assert (!row_push || row_fill < 4'd8);
      assert (unread <= 10'd512);
      assert (occupancy <= PREFETCH_ENTRIES);
      assert (read_pointer - head_position == {5'd0, occupancy});
      assert (head_fill <= 4'd8);
      assert ((queue_keep & queue_load) == 4'd0);
      assert (!current_known || current_remaining <= 10'd600);
    end
  end

endmodule
