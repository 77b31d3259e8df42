// Packs the survivors of each operator group into half-beats of four entries.
module ewu_compactor
  import ewu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 out_hold,
  input  logic                 queue_idle,       // output queue empty and a word credit free

  // ISSUE REGISTER OF THE MERGE
  input  logic [WINDOW-1:0]    issue_valid,
  input  logic                 issue_last,
  input  logic [WINDOW*32-1:0] issue_index,

  // OPERATOR RESULTS
  input  logic [WINDOW*32-1:0] result,           // three cycles behind the issue register

  // HALF-BEATS
  output logic                 first_valid,
  output logic [2:0]           first_count,
  output logic                 first_last,
  output logic                 first_word,       // goes to A and takes a word credit
  output logic [255:0]         first_data,
  output logic                 second_valid,     // only behind a first half-beat that ends in its row-last
  output logic [2:0]           second_count,
  output logic                 second_word,
  output logic [255:0]         second_data,

  // RESERVED HALF-BEATS
  output logic [3:0]           pending_next      // most half-beats still to come from next cycle's groups and held entries
);

  // SIDE PIPELINE
  // Valid bits, indices and row-last flags move beside the operators, one stage per operator stage.
  logic [WINDOW-1:0]    stage_valid [3];
  logic [2:0]           stage_last;
  logic [2:0][WINDOW*32-1:0] stage_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        stage_valid[s] <= '0;
      end
      stage_last <= 3'd0;
    end else begin
      stage_valid[0] <= issue_valid;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
      stage_last <= {stage_last[1:0], issue_last};
    end
  end

  logic [2:0] stage_clk;

  for (genvar s = 0; s < 3; s++) begin : g_stage
    logic                 stage_enable;
    logic [WINDOW*32-1:0] index_q;

    if (s == 0) begin : g_first
      assign stage_enable = |issue_valid;
    end else begin : g_later
      assign stage_enable = |stage_valid[s-1];
    end

    ewu_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );

    if (s == 0) begin : g_from_issue
      always_ff @(posedge stage_clk[s]) begin
        index_q <= issue_index;
      end
    end else begin : g_from_stage
      always_ff @(posedge stage_clk[s]) begin
        index_q <= stage_index[s-1];
      end
    end

    assign stage_index[s] = index_q;
  end

  // PLACES
  // Held entries keep places 0 up, the group's survivors follow in slot order.
  logic [2:0]  held_count;
  logic [63:0] held_entry [3];
  logic [63:0] entry [WINDOW];
  logic [2:0]  place [WINDOW];
  logic [3:0]  total;

  always_comb begin
    total = {1'b0, held_count};
    for (int k = 0; k < WINDOW; k++) begin
      entry[k] = {result[32*k +: 32], stage_index[2][32*k +: 32]};
      place[k] = total[2:0];
      total = total + {3'd0, stage_valid[2][k]};
    end
  end

  logic [63:0] packed_entry [7];

  always_comb begin
    for (int p = 0; p < 7; p++) begin
      packed_entry[p] = '0;
      if (p < 3) begin
        packed_entry[p] = (3'(p) < held_count) ? held_entry[p] : 64'd0;
      end
      for (int k = 0; k < WINDOW; k++) begin
        packed_entry[p] = packed_entry[p] | ({64{stage_valid[2][k] && (place[k] == 3'(p))}} & entry[k]);
      end
    end
  end

  // SEND DECISION
  // A partial half-beat waits one cycle only when the next group can add to it, and never while
  // its entries have already waited. Under out_hold only full half-beats and row-lasts leave.
  // A partial one also waits while the output queue is busy, so that it leaves right after it
  // is packed and never sits in the queue until out_hold has risen.
  logic next_adds;
  logic full;
  logic flush;
  logic row_last;
  logic on_b;                                    // next half-beat of the row goes to B

  assign next_adds = (|stage_valid[1]) || stage_last[1];
  assign row_last = stage_last[2];
  assign full = total >= 4'd4;
  assign flush = !out_hold && queue_idle && (total != 4'd0) && ((held_count != 3'd0) || !next_adds);

  logic [2:0] held_count_next;

  always_comb begin
    first_valid = row_last || full || flush;
    first_count = full ? 3'd4 : total[2:0];
    first_last = row_last && (total <= 4'd4);
    first_word = !on_b;
    second_valid = row_last && (total > 4'd4);
    second_count = total[2:0] - 3'd4;
    second_word = on_b;
    for (int p = 0; p < 4; p++) begin
      first_data[64*p +: 64] = packed_entry[p];
    end
    for (int p = 0; p < 3; p++) begin
      second_data[64*p +: 64] = packed_entry[p+4];
    end
    second_data[255:192] = 64'd0;
    if (row_last || (!full && flush)) begin
      held_count_next = 3'd0;
    end else if (full) begin
      held_count_next = total[2:0] - 3'd4;
    end else begin
      held_count_next = total[2:0];
    end
  end

  // HELD ENTRIES
  logic held_clk;

  ewu_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (|stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int p = 0; p < 3; p++) begin
      held_entry[p] <= full ? packed_entry[p+4] : packed_entry[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 3'd0;
      on_b <= 1'b0;
    end else begin
      held_count <= held_count_next;
      if (first_last || second_valid) begin
        on_b <= 1'b0;
      end else if (first_valid) begin
        on_b <= !on_b;
      end
    end
  end

  // RESERVATION
  // A group can still add one half-beat if it holds a survivor and one more if it ends a row,
  // and held entries one; the output queue keeps room for all of it.
  logic [1:0] weight [3];

  always_comb begin
    weight[0] = {1'b0, |issue_valid} + {1'b0, issue_last};
    weight[1] = {1'b0, |stage_valid[0]} + {1'b0, stage_last[0]};
    weight[2] = {1'b0, |stage_valid[1]} + {1'b0, stage_last[1]};
    pending_next = {2'b00, weight[0]} + {2'b00, weight[1]} + {2'b00, weight[2]} + {3'd0, held_count_next != 3'd0};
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
      assert (held_count_next <= 3'd3);
      assert (!(second_valid && !first_valid));
    end
  end

endmodule
