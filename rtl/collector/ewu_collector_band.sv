// Collector band of one lane: input register, word metadata and the read and write control of buffers A and B.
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

  // dispatch
  input  logic         head,            // the lane is at the head of the issue order
  input  logic         head_next,
  input  logic         read_slot,       // the read stage can take a word
  input  logic         take,            // the input half-beat leaves by the bypass
  output logic         read_a,
  output logic         read_b,
  output logic [2:0]   word_a_count,    // metadata of the head word
  output logic         word_a_last,
  output logic [2:0]   word_b_count,
  output logic         word_b_last,
  output logic         queue_empty,
  output logic         ir_valid,
  output logic         ir_is_b,
  output logic [2:0]   ir_count,
  output logic         ir_last,
  output logic [255:0] ir_data,

  // buffers A and B
  output logic         ram_a_enable,
  output logic         ram_a_wr_en,
  output logic [5:0]   ram_a_addr,
  output logic [255:0] ram_a_wr_data,
  output logic         ram_b_enable,
  output logic         ram_b_wr_en,
  output logic [5:0]   ram_b_addr,
  output logic [255:0] ram_b_wr_data
);

  logic         next_is_b;              // the next half-beat of the row goes to B
  logic [5:0]   fill_word;              // word of the latest A half-beat
  logic [5:0]   ir_word;
  logic         ir_clk;

  logic [2:0]   a_count [0:63];
  logic         a_last [0:63];
  logic [2:0]   b_count [0:63];
  logic         b_last [0:63];

  logic [5:0]   head_word;              // oldest word with a half-beat not yet dispatched
  logic [63:0]  head_select;            // head_word, one-hot
  logic         head_a_done;            // the head word's A half has been dispatched
  logic [7:0]   queue_count;            // queued half-beats not yet read
  logic [7:0]   queue_count_next;
  logic [7:0]   count_stay;
  logic [7:0]   count_less_one;
  logic [7:0]   count_less_two;
  logic         queued_next;            // half-beats stay queued after this cycle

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
  logic         dispatch_a;
  logic         dispatch_b;
  logic         a_closes;
  logic         advance;
  logic         select_clk;

  // INPUT REGISTER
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
      ir_valid <= in_valid;
      if (in_valid) begin
        ir_is_b <= next_is_b;
        ir_count <= in_count;
        ir_last <= in_last;
        ir_word <= next_is_b ? fill_word : fill_word + 6'd1;
        next_is_b <= !next_is_b && !in_last;
        if (!next_is_b) begin
          fill_word <= fill_word + 6'd1;
        end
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
  // A half-beat that does not leave by the bypass is queued at its word.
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
  // leave as full beats. A B that has not arrived is not waited for; the dispatch pairs it from the
  // input register when it comes in the next cycle, else A leaves alone.
  assign a_alone = !word_a_count[2] || word_a_last;
  assign b_on_way = skid_b_valid || (ir_valid && ir_is_b);
  assign want_a = !head_a_done && word_a_in && (word_b_in || a_alone || !b_on_way);
  assign want_b = word_b_in && (head_a_done || word_a_in);

  // A full skid holds the read for a cycle so that both buffers can write.
  assign read_go = head && read_slot && (want_a || want_b) && !skid_a_full && !skid_b_full;
  assign read_a = read_go && want_a;
  assign read_b = read_go && want_b;

  // HEAD WORD
  assign dispatch_a = read_a || (take && !ir_is_b);
  assign dispatch_b = read_b || (take && ir_is_b);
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

  // QUEUE COUNT AND HOLD
  // The reads come late in the cycle, so they only pick one of three sums formed ahead.
  assign count_stay = queue_count + {7'd0, queue};
  assign count_less_one = count_stay - 8'd1;
  assign count_less_two = count_stay - 8'd2;

  always_comb begin
    if (read_a && read_b) begin
      queue_count_next = count_less_two;
      queued_next = count_stay != 8'd2;
    end else if (read_a || read_b) begin
      queue_count_next = count_less_one;
      queued_next = count_stay != 8'd1;
    end else begin
      queue_count_next = count_stay;
      queued_next = count_stay != 8'd0;
    end
  end
  assign queue_empty = queue_count == 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 8'd0;
      in_hold <= 1'b1;
    end else begin
      queue_count <= queue_count_next;
      in_hold <= !head_next || queued_next;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && in_count == 3'd0 && !in_last));
      assert (!(in_valid && in_count > 3'd4));
      assert (!(take && !queue_empty));
      assert (!(take && ir_word != head_word));
      assert (queue_count <= 8'd128);
      assert (head_select == (64'd1 << head_word));
    end
  end

endmodule
