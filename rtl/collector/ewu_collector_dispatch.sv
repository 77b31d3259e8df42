// Issue order, read stage, bypass register and beat assembly of the collector.
module ewu_collector_dispatch (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // bands, lane i in bit i
  input  logic [3:0]    read_a,
  input  logic [3:0]    read_b,
  input  logic [11:0]   word_a_count,
  input  logic [3:0]    word_a_last,
  input  logic [11:0]   word_b_count,
  input  logic [3:0]    word_b_last,
  input  logic [3:0]    queue_empty,
  input  logic [3:0]    ir_valid,
  input  logic [3:0]    ir_is_b,
  input  logic [11:0]   ir_count,
  input  logic [3:0]    ir_last,
  input  logic [1023:0] ir_data,
  output logic [3:0]    head,
  output logic [3:0]    head_next,
  output logic          read_slot,
  output logic [3:0]    take,

  // buffer read data
  input  logic [1023:0] ram_a_rd_data,
  input  logic [1023:0] ram_b_rd_data,

  // beats to the east stage
  input  logic          beat_ready,
  output logic          beat_valid,
  output logic          beat_last,
  output logic [3:0]    beat_count,
  output logic [511:0]  beat_data,

  // word credits to the lanes
  output logic [3:0]    in_credit
);

  logic [1:0]   head_lane;
  logic [1:0]   head_lane_next;

  // read stage: the word read in the previous cycle, held at the buffer outputs
  logic         read_valid;
  logic [1:0]   read_lane;
  logic         read_emit_a;
  logic         read_emit_b;
  logic [2:0]   read_a_count;
  logic         read_a_last;
  logic [2:0]   read_b_count;
  logic         read_b_last;

  // bypass register: one half-beat of the head lane
  logic         bypass_valid;
  logic [1:0]   bypass_lane;
  logic         bypass_is_b;
  logic [2:0]   bypass_count;
  logic         bypass_last;
  logic [255:0] bypass_data;
  logic         bypass_clk;

  // join register: the B of a full A that waits in the read stage or the bypass register
  logic         join_valid;
  logic [2:0]   join_count;
  logic         join_last;
  logic [255:0] join_data;
  logic         join_clk;

  logic         sel_ir_valid;
  logic         sel_ir_is_b;
  logic [2:0]   sel_ir_count;
  logic         sel_ir_last;
  logic [255:0] sel_ir_data;
  logic         sel_queue_empty;
  logic         sel_ir_b;
  logic [255:0] sel_ram_a;
  logic [255:0] sel_ram_b;

  logic         read_full_a;
  logic         read_pair_ram;
  logic         read_pair_input;
  logic         read_pair_join;
  logic         bypass_full_a;
  logic         bypass_pair_input;
  logic         bypass_pair_join;
  logic         held_full_a;
  logic         join_used;
  logic         join_load;
  logic         read_finish;
  logic         bypass_emit;
  logic         pair_input;
  logic         bypass_load;
  logic         read_load;
  logic         read_closes;
  logic         take_closes;
  logic         word_done;
  logic [1:0]   beat_lane;
  logic [255:0] beat_low;
  logic [255:0] beat_high;

  // HEAD LANE SELECTS
  assign sel_ir_valid = ir_valid[head_lane];
  assign sel_ir_is_b = ir_is_b[head_lane];
  assign sel_ir_count = ir_count[3*head_lane +: 3];
  assign sel_ir_last = ir_last[head_lane];
  assign sel_ir_data = ir_data[256*head_lane +: 256];
  assign sel_queue_empty = queue_empty[head_lane];
  assign sel_ir_b = sel_ir_valid && sel_ir_is_b && sel_queue_empty;

  assign sel_ram_a = ram_a_rd_data[256*read_lane +: 256];
  assign sel_ram_b = ram_b_rd_data[256*read_lane +: 256];

  // BEAT CHOICE
  // The read stage goes first, since it always holds older half-beats than the bypass register.
  // A full A that is not a row's last pairs with its B from the buffer, from the join register, or
  // from the input register when the B arrives just now. The input register holds that B only while
  // nothing of the lane is queued.
  assign read_full_a = read_a_count[2] && !read_a_last;
  assign read_pair_ram = read_emit_a && read_full_a && read_emit_b;
  assign read_pair_join = read_emit_a && read_full_a && !read_emit_b && join_valid;
  assign read_pair_input = read_emit_a && read_full_a && !read_emit_b && !join_valid && sel_ir_b;
  assign bypass_full_a = !bypass_is_b && bypass_count[2] && !bypass_last;
  assign bypass_pair_join = bypass_full_a && join_valid;
  assign bypass_pair_input = bypass_full_a && !join_valid && sel_ir_b;

  assign beat_valid = beat_ready && (read_valid || bypass_valid);
  assign read_finish = beat_ready && read_valid && (!(read_emit_a && read_emit_b) || read_pair_ram);
  assign bypass_emit = beat_ready && !read_valid && bypass_valid;
  assign pair_input = beat_ready && (read_valid ? read_pair_input : (bypass_valid && bypass_pair_input));
  assign join_used = beat_ready && (read_valid ? read_pair_join : (bypass_valid && bypass_pair_join));

  // BYPASS, JOIN AND READ SLOTS
  // A B that cannot pair at once waits in the join register when its full A is still held, so that a
  // stall at the east does not split the beat. Otherwise the head lane's half-beat bypasses the
  // buffers when none of its half-beats is queued.
  assign held_full_a = bypass_valid ? bypass_full_a : (read_valid && read_emit_a && read_full_a && !read_emit_b);
  assign join_load = sel_ir_b && !pair_input && held_full_a && (!join_valid || join_used);
  assign bypass_load = sel_ir_valid && sel_queue_empty && !pair_input && !join_load && (!bypass_valid || bypass_emit);
  assign take = (pair_input || join_load || bypass_load) ? (4'b0001 << head_lane) : 4'b0000;
  assign read_slot = (!read_valid || read_finish) && (!bypass_valid || bypass_emit);
  assign read_load = |(read_a | read_b);

  // BEAT FIELDS
  always_comb begin
    if (read_valid) begin
      beat_lane = read_lane;
      if (read_emit_a) begin
        beat_low = sel_ram_a;
        if (read_pair_ram) begin
          beat_count = 4'd4 + {1'b0, read_b_count};
          beat_last = read_b_last;
          word_done = 1'b1;
        end else if (read_pair_join) begin
          beat_count = 4'd4 + {1'b0, join_count};
          beat_last = join_last;
          word_done = 1'b1;
        end else if (read_pair_input) begin
          beat_count = 4'd4 + {1'b0, sel_ir_count};
          beat_last = sel_ir_last;
          word_done = 1'b1;
        end else begin
          beat_count = {1'b0, read_a_count};
          beat_last = read_a_last;
          word_done = read_a_last;
        end
      end else begin
        beat_low = sel_ram_b;
        beat_count = {1'b0, read_b_count};
        beat_last = read_b_last;
        word_done = 1'b1;
      end
    end else begin
      beat_lane = bypass_lane;
      beat_low = bypass_data;
      if (bypass_pair_join) begin
        beat_count = 4'd4 + {1'b0, join_count};
        beat_last = join_last;
        word_done = 1'b1;
      end else if (bypass_pair_input) begin
        beat_count = 4'd4 + {1'b0, sel_ir_count};
        beat_last = sel_ir_last;
        word_done = 1'b1;
      end else begin
        beat_count = {1'b0, bypass_count};
        beat_last = bypass_last;
        word_done = bypass_is_b || bypass_last;
      end
    end
  end

  always_comb begin
    if (read_valid && read_emit_b) begin
      beat_high = sel_ram_b;
    end else if (join_valid) begin
      beat_high = join_data;
    end else begin
      beat_high = sel_ir_data;
    end
  end

  assign beat_data = {beat_high, beat_low};

  // READ STAGE
  // With a free slot the stage takes whatever the head band reads, which may be nothing, so the late
  // read signals stay data and out of the load enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_lane <= 2'd0;
      read_emit_a <= 1'b0;
      read_emit_b <= 1'b0;
      read_a_count <= 3'd0;
      read_a_last <= 1'b0;
      read_b_count <= 3'd0;
      read_b_last <= 1'b0;
    end else if (read_slot) begin
      read_valid <= read_load;
      read_lane <= head_lane;
      read_emit_a <= read_a[head_lane];
      read_emit_b <= read_b[head_lane];
      read_a_count <= word_a_count[3*head_lane +: 3];
      read_a_last <= word_a_last[head_lane];
      read_b_count <= word_b_count[3*head_lane +: 3];
      read_b_last <= word_b_last[head_lane];
    end else if (read_finish) begin
      read_valid <= 1'b0;
    end else if (beat_valid && read_valid) begin
      read_emit_a <= 1'b0;
    end
  end

  // BYPASS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
      bypass_lane <= 2'd0;
      bypass_is_b <= 1'b0;
      bypass_count <= 3'd0;
      bypass_last <= 1'b0;
    end else if (bypass_load) begin
      bypass_valid <= 1'b1;
      bypass_lane <= head_lane;
      bypass_is_b <= sel_ir_is_b;
      bypass_count <= sel_ir_count;
      bypass_last <= sel_ir_last;
    end else if (bypass_emit) begin
      bypass_valid <= 1'b0;
    end
  end

  ewu_clock_gate u_gate_bypass (
    .clk       (clk),
    .enable    (bypass_load),
    .scan_en   (scan_en),
    .gated_clk (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= sel_ir_data;
  end

  // JOIN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
      join_count <= 3'd0;
      join_last <= 1'b0;
    end else if (join_load) begin
      join_valid <= 1'b1;
      join_count <= sel_ir_count;
      join_last <= sel_ir_last;
    end else if (join_used) begin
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
    join_data <= sel_ir_data;
  end

  // ISSUE ORDER
  // The head moves on when a row's last half-beat is dispatched to the read stage or the bypass.
  assign read_closes = |((read_a & word_a_last) | (read_b & word_b_last));
  assign take_closes = (pair_input || join_load || bypass_load) && sel_ir_last;
  assign head_lane_next = head_lane + {1'b0, read_closes || take_closes};
  assign head = 4'b0001 << head_lane;
  assign head_next = 4'b0001 << head_lane_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_lane <= 2'd0;
    end else begin
      head_lane <= head_lane_next;
    end
  end

  // WORD CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 4'b0000;
    end else if (beat_valid && word_done) begin
      in_credit <= 4'b0001 << beat_lane;
    end else begin
      in_credit <= 4'b0000;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_valid && pair_input && read_lane != head_lane));
      assert (!(!read_valid && bypass_valid && pair_input && bypass_lane != head_lane));
      assert (!(read_load && bypass_load));
      assert (!(join_load && read_load));
      assert (!(join_valid && !(read_valid && read_emit_a && read_full_a && !read_emit_b) && !(bypass_valid && bypass_full_a)));
      assert (!(read_valid && bypass_valid && read_emit_a && read_full_a && !read_emit_b && !join_valid));
      assert (!(read_load && (read_a | read_b) != (4'b0001 << head_lane)));
    end
  end

endmodule
