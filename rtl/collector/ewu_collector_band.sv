// Collector band of one lane: input register, buffers A and B, and the band's registered east beat.
module ewu_collector_band (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // half-beats from the lane
  input  logic         in_valid,
  input  logic [2:0]   in_count,
  input  logic         in_last,
  input  logic [255:0] in_data,
  output logic         in_hold,
  output logic         in_credit,

  // dispatch
  input  logic         head_next,       // the lane is at the head of the issue order from the next cycle
  input  logic         beat_take,       // the dispatch takes the band's beat this cycle
  output logic         beat_valid,
  output logic [3:0]   beat_count,
  output logic         beat_last,
  output logic [511:0] beat_data,

  // buffers A and B
  output logic         ram_a_enable,
  output logic         ram_a_wr_en,
  output logic [5:0]   ram_a_addr,
  output logic [255:0] ram_a_wr_data,
  input  logic [255:0] ram_a_rd_data,
  output logic         ram_b_enable,
  output logic         ram_b_wr_en,
  output logic [5:0]   ram_b_addr,
  output logic [255:0] ram_b_wr_data,
  input  logic [255:0] ram_b_rd_data
);

  // input register
  logic         ir_valid;
  logic         ir_is_b;
  logic [2:0]   ir_count;
  logic         ir_last;
  logic [5:0]   ir_word;
  logic [255:0] ir_data;
  logic         ir_clk;
  logic         next_is_b;              // the next half-beat of the row goes to B
  logic [5:0]   fill_word;              // word of the latest A half-beat
  logic [5:0]   fill_next;

  // word metadata
  logic [2:0]   a_count [0:63];
  logic         a_last [0:63];
  logic [2:0]   b_count [0:63];
  logic         b_last [0:63];
  logic [2:0]   word_a_count;           // metadata of the head word
  logic         word_a_last;
  logic [2:0]   word_b_count;
  logic         word_b_last;

  logic [5:0]   head_word;              // oldest word with a half-beat not yet dispatched
  logic [63:0]  head_select;            // head_word, one-hot
  logic         head_a_done;            // the head word's A half has been dispatched
  logic [7:0]   queue_count;            // queued half-beats not yet read
  logic [7:0]   queue_count_next;
  logic [7:0]   count_stay;
  logic [7:0]   count_less_one;
  logic [7:0]   count_less_two;
  logic         queue_empty;

  logic         queue;
  logic         push_a;
  logic         push_b;
  logic         word_a_in;
  logic         word_b_in;
  logic         skid_a_full;
  logic         skid_b_valid;
  logic         skid_b_full;
  logic         a_alone;
  logic         b_on_way;
  logic         want_a;
  logic         want_b;
  logic         read_go;
  logic         read_a;
  logic         read_b;
  logic         dispatch_a;
  logic         dispatch_b;
  logic         a_closes;
  logic         advance;
  logic         select_clk;

  // read stage: the word read in the previous cycle, held at the buffer outputs
  logic         read_valid;
  logic         read_emit_a;
  logic         read_emit_b;
  logic [2:0]   read_a_count;
  logic         read_a_last;
  logic [2:0]   read_b_count;
  logic         read_b_last;
  logic         read_slot;
  logic         read_full_a;
  logic         read_open_a;            // a full A read without its B
  logic         read_move;
  logic         read_finish;

  // join register: the B of a full A that waits in the read stage
  logic         join_valid;
  logic [2:0]   join_count;
  logic         join_last;
  logic [255:0] join_data;
  logic         join_clk;

  // beat register
  logic         beat_open;              // the beat is a full A alone whose B may still join it
  logic         beat_done;              // the beat finishes a word
  logic         beat_free;
  logic         beat_low_load;
  logic         beat_high_load;
  logic         beat_low_clk;
  logic         beat_high_clk;
  logic [255:0] beat_low;
  logic [255:0] beat_high;
  logic         beat_valid_next;
  logic         beat_open_next;
  logic         beat_done_next;
  logic [3:0]   beat_count_next;
  logic         beat_last_next;
  logic [255:0] beat_low_next;
  logic [255:0] beat_high_next;

  logic         ir_b_free;              // the input register holds a B with nothing of the lane queued
  logic         ir_full_a;
  logic         bypass_move;
  logic         pair_input;
  logic         pair_lane;
  logic         merge;
  logic         join_load;
  logic         take;

  // INPUT REGISTER
  // in_valid comes late from the lane, so the fields of the half-beat load every cycle and only
  // the valid bit and the fill position take it. A B that pairs straight from the lane with the
  // full A in the input register is not kept.
  assign fill_next = fill_word + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ir_valid <= 1'b0;
      ir_is_b <= 1'b0;
      ir_count <= 3'd0;
      ir_last <= 1'b0;
      ir_word <= 6'd0;
      next_is_b <= 1'b0;
      fill_word <= 6'd63;
    end else begin
      ir_valid <= in_valid && !pair_lane;
      ir_is_b <= next_is_b;
      ir_count <= in_count;
      ir_last <= in_last;
      ir_word <= next_is_b ? fill_word : fill_next;
      if (in_valid) begin
        next_is_b <= !next_is_b && !in_last;
      end
      if (in_valid && !next_is_b) begin
        fill_word <= fill_next;
      end
    end
  end

  ewu_clock_gate u_gate_input (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (ir_clk)
  );

  always_ff @(posedge ir_clk) begin
    ir_data <= in_data;
  end

  // WORD METADATA
  // A half-beat that does not go on at once is queued at its word.
  assign queue = ir_valid && !take;
  assign push_a = queue && !ir_is_b;
  assign push_b = queue && ir_is_b;

  always_ff @(posedge clk) begin
    if (push_a) begin
      a_count[ir_word] <= ir_count;
      a_last[ir_word] <= ir_last;
    end
    if (push_b) begin
      b_count[ir_word] <= ir_count;
      b_last[ir_word] <= ir_last;
    end
  end

  // The head word's metadata is picked by the one-hot pointer, which keeps a decoder out of the
  // read decision.
  always_comb begin
    word_a_count = 3'd0;
    word_a_last = 1'b0;
    word_b_count = 3'd0;
    word_b_last = 1'b0;
    for (int w = 0; w < 64; w++) begin
      word_a_count = word_a_count | (a_count[w] & {3{head_select[w]}});
      word_a_last = word_a_last | (a_last[w] & head_select[w]);
      word_b_count = word_b_count | (b_count[w] & {3{head_select[w]}});
      word_b_last = word_b_last | (b_last[w] & head_select[w]);
    end
  end

  // BUFFERS
  ewu_collector_bank u_bank_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push_a),
    .push_word    (ir_word),
    .push_data    (ir_data),
    .read         (read_a),
    .read_word    (head_word),
    .read_select  (head_select),
    .read_word_in (word_a_in),
    // verilator lint_off PINCONNECTEMPTY
    .skid_valid   (),
    // verilator lint_on PINCONNECTEMPTY
    .skid_full    (skid_a_full),
    .ram_enable   (ram_a_enable),
    .ram_wr_en    (ram_a_wr_en),
    .ram_addr     (ram_a_addr),
    .ram_wr_data  (ram_a_wr_data)
  );

  ewu_collector_bank u_bank_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push_b),
    .push_word    (ir_word),
    .push_data    (ir_data),
    .read         (read_b),
    .read_word    (head_word),
    .read_select  (head_select),
    .read_word_in (word_b_in),
    .skid_valid   (skid_b_valid),
    .skid_full    (skid_b_full),
    .ram_enable   (ram_b_enable),
    .ram_wr_en    (ram_b_wr_en),
    .ram_addr     (ram_b_addr),
    .ram_wr_data  (ram_b_wr_data)
  );

  // READ DECISION
  // A full A half waits for its B while B is in the skid or the input register, so queued words
  // leave as full beats. A B that has not arrived is not waited for; it pairs from the input
  // register when it comes in the next cycle, else A leaves alone.
  assign a_alone = !word_a_count[2] || word_a_last;
  assign b_on_way = skid_b_valid || (ir_valid && ir_is_b);
  assign want_a = !head_a_done && word_a_in && (word_b_in || a_alone || !b_on_way);
  assign want_b = word_b_in && (head_a_done || word_a_in);

  // A full skid holds the read for a cycle so that both buffers can write.
  assign read_go = read_slot && (want_a || want_b) && !skid_a_full && !skid_b_full;
  assign read_a = read_go && want_a;
  assign read_b = read_go && want_b;

  // HEAD WORD
  // A B taken from the lane together with its A closes the word at once.
  assign dispatch_a = read_a || (take && !ir_is_b);
  assign dispatch_b = read_b || (take && ir_is_b) || pair_lane;
  assign a_closes = read_a ? word_a_last : ir_last;

  assign advance = dispatch_b || (dispatch_a && a_closes);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_a_done <= 1'b0;
    end else if (advance) begin
      head_a_done <= 1'b0;
    end else if (dispatch_a) begin
      head_a_done <= 1'b1;
    end
  end

  ewu_clock_gate u_gate_select (
    .clk       (clk),
    .enable    (advance || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  // The head pointer moves late in the cycle, so its enable goes to a clock gate rather than to
  // seventy register multiplexers.
  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      head_word <= 6'd0;
      head_select <= 64'd1;
    end else begin
      head_word <= head_word + 6'd1;
      head_select <= {head_select[62:0], head_select[63]};
    end
  end

  // QUEUE COUNT
  // The reads come late in the cycle, so they only pick one of three sums formed ahead.
  assign count_stay = queue_count + {7'd0, queue};
  assign count_less_one = count_stay - 8'd1;
  assign count_less_two = count_stay - 8'd2;

  always_comb begin
    if (read_a && read_b) begin
      queue_count_next = count_less_two;
    end else if (read_a || read_b) begin
      queue_count_next = count_less_one;
    end else begin
      queue_count_next = count_stay;
    end
  end

  assign queue_empty = queue_count == 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 8'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  // HOLD
  // The hold counts a word read in this cycle as still queued, which keeps the reads out of its
  // path. The lane then packs full half-beats for one more cycle at the end of a backlog.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_hold <= 1'b1;
    end else begin
      in_hold <= !head_next || !queue_empty || queue;
    end
  end

  // ROUTES OF THE INPUT HALF-BEAT
  // The beat register is the oldest stage, then the read stage and the join register, then the
  // queued words, then the input register. A B in the input register with nothing queued belongs
  // to the full A in the beat register or the read stage, if there is one.
  assign beat_free = !beat_valid || beat_take;
  assign ir_b_free = ir_valid && ir_is_b && queue_empty;
  assign ir_full_a = !ir_is_b && ir_count[2] && !ir_last;
  assign read_full_a = read_a_count[2] && !read_a_last;
  assign read_open_a = read_emit_a && read_full_a && !read_emit_b;

  assign read_move = read_valid && beat_free;
  assign read_finish = read_move && !(read_emit_a && !read_full_a && read_emit_b);
  assign read_slot = !read_valid || read_finish;

  assign merge = beat_valid && !beat_take && beat_open && ir_b_free;
  assign pair_input = read_move && read_open_a && !join_valid && ir_b_free;
  assign join_load = ir_b_free && read_valid && read_open_a && !read_move;
  assign bypass_move = ir_valid && queue_empty && !read_valid && beat_free;
  assign pair_lane = bypass_move && ir_full_a && in_valid;
  assign take = merge || pair_input || join_load || bypass_move;

  // BEAT REGISTER
  // Every beat is packed from entry 0. A full A that is not a row's last pairs with its B from the
  // buffer, the join register, the input register or straight from the lane; without one it waits
  // open in the beat register, and its B joins it there if the beat has not been taken. The high
  // half takes the lane's data behind a full A whether or not a B comes, which keeps in_valid, due
  // late from the lane, off the data selects.
  always_comb begin
    beat_valid_next = beat_valid && !beat_take;
    beat_open_next = beat_open;
    beat_done_next = beat_done;
    beat_count_next = beat_count;
    beat_last_next = beat_last;
    beat_low_next = ir_data;
    beat_high_next = ir_data;
    if (read_move) begin
      beat_valid_next = 1'b1;
      beat_open_next = 1'b0;
      beat_done_next = 1'b1;
      if (read_emit_a) begin
        beat_low_next = ram_a_rd_data;
        if (read_full_a && read_emit_b) begin
          beat_count_next = 4'd4 + {1'b0, read_b_count};
          beat_last_next = read_b_last;
          beat_high_next = ram_b_rd_data;
        end else if (read_full_a && join_valid) begin
          beat_count_next = 4'd4 + {1'b0, join_count};
          beat_last_next = join_last;
          beat_high_next = join_data;
        end else if (read_full_a && ir_b_free) begin
          beat_count_next = 4'd4 + {1'b0, ir_count};
          beat_last_next = ir_last;
        end else begin
          beat_count_next = {1'b0, read_a_count};
          beat_last_next = read_a_last;
          beat_open_next = read_full_a;
          beat_done_next = read_a_last;
        end
      end else begin
        beat_low_next = ram_b_rd_data;
        beat_count_next = {1'b0, read_b_count};
        beat_last_next = read_b_last;
      end
    end else if (bypass_move) begin
      beat_valid_next = 1'b1;
      beat_open_next = 1'b0;
      beat_done_next = 1'b1;
      if (ir_full_a) begin
        beat_high_next = in_data;
      end
      if (pair_lane) begin
        beat_count_next = 4'd4 + {1'b0, in_count};
        beat_last_next = in_last;
      end else begin
        beat_count_next = {1'b0, ir_count};
        beat_last_next = ir_last;
        beat_open_next = ir_full_a;
        beat_done_next = ir_is_b || ir_last;
      end
    end else if (merge) begin
      beat_open_next = 1'b0;
      beat_done_next = 1'b1;
      beat_count_next = 4'd4 + {1'b0, ir_count};
      beat_last_next = ir_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_open <= 1'b0;
      beat_done <= 1'b0;
      beat_count <= 4'd0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      beat_open <= beat_open_next;
      beat_done <= beat_done_next;
      beat_count <= beat_count_next;
      beat_last <= beat_last_next;
    end
  end

  assign beat_low_load = read_move || bypass_move;
  assign beat_high_load = read_move || bypass_move || merge;

  ewu_clock_gate u_gate_beat_low (
    .clk       (clk),
    .enable    (beat_low_load),
    .scan_en   (scan_en),
    .gated_clk (beat_low_clk)
  );

  ewu_clock_gate u_gate_beat_high (
    .clk       (clk),
    .enable    (beat_high_load),
    .scan_en   (scan_en),
    .gated_clk (beat_high_clk)
  );

  always_ff @(posedge beat_low_clk) begin
    beat_low <= beat_low_next;
  end

  always_ff @(posedge beat_high_clk) begin
    beat_high <= beat_high_next;
  end

  assign beat_data = {beat_high, beat_low};

  // READ STAGE
  // With a free slot the stage takes whatever the band reads, which may be nothing, so the late
  // read signals stay data and out of the load enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_emit_a <= 1'b0;
      read_emit_b <= 1'b0;
      read_a_count <= 3'd0;
      read_a_last <= 1'b0;
      read_b_count <= 3'd0;
      read_b_last <= 1'b0;
    end else if (read_slot) begin
      read_valid <= read_a || read_b;
      read_emit_a <= read_a;
      read_emit_b <= read_b;
      read_a_count <= word_a_count;
      read_a_last <= word_a_last;
      read_b_count <= word_b_count;
      read_b_last <= word_b_last;
    end else if (read_move) begin
      read_emit_a <= 1'b0;
    end
  end

  // JOIN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
      join_count <= 3'd0;
      join_last <= 1'b0;
    end else if (join_load) begin
      join_valid <= 1'b1;
      join_count <= ir_count;
      join_last <= ir_last;
    end else if (read_move) begin
      join_valid <= 1'b0;
    end
  end

  ewu_clock_gate u_gate_join (
    .clk       (clk),
    .enable    (join_load),
    .scan_en   (scan_en),
    .gated_clk (join_clk)
  );

  always_ff @(posedge join_clk) begin
    join_data <= ir_data;
  end

  // WORD CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= beat_take && beat_done;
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
      assert (!(in_valid && in_count == 3'd0 && !in_last));
      assert (!(in_valid && in_count > 3'd4));
      assert (!(beat_take && !beat_valid));
      assert (!(take && !queue_empty));
      assert (!(take && ir_word != head_word));
      assert (!(merge && read_valid));
      assert (!(join_valid && !read_open_a));
      assert (!(join_load && join_valid));
      assert (!(pair_lane && !next_is_b));
      assert (queue_count <= 8'd128);
      assert (head_select == (64'd1 << head_word));
    end
  end

endmodule
