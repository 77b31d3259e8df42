// One-cycle merge of the u, v and mask windows of the current row.
module ewu_merge
  import ewu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // STREAM HEADS
  input  logic [3:0]               u_head_count,
  input  logic                     u_head_end,
  input  logic [511:0]             u_head_data,
  output logic [2:0]               u_pop_count,
  output logic                     u_pop_row,
  input  logic [3:0]               v_head_count,
  input  logic                     v_head_end,
  input  logic [511:0]             v_head_data,
  output logic [2:0]               v_pop_count,
  output logic                     v_pop_row,
  input  logic [3:0]               m_head_count,
  input  logic                     m_head_end,
  input  logic [255:0]             m_head_data,
  output logic [2:0]               m_pop_count,
  output logic                     m_pop_row,

  // ROW CONFIGURATION
  input  logic [3:0]               row_op,
  input  logic                     row_mask_mode,
  input  logic                     row_config_valid,

  // ISSUE TO THE OPERATORS
  input  logic                     issue_room,         // room downstream for one more group
  output logic [WINDOW-1:0]        issue_valid,
  output logic                     issue_last,
  output logic [3:0]               issue_op,
  output logic [WINDOW*32-1:0]     issue_index,
  output logic [WINDOW*32-1:0]     issue_u_value,
  output logic [WINDOW*32-1:0]     issue_v_value,
  output logic [WINDOW*WINDOW-1:0] issue_select,
  output logic                     issue_marked_next,  // the group being issued holds a survivor
  output logic                     issue_last_next     // the group being issued closes its row
);

  // WINDOWS
  logic [31:0] u_index [WINDOW];
  logic [31:0] u_value [WINDOW];
  logic [31:0] v_index [WINDOW];
  logic [31:0] v_value [WINDOW];
  logic [31:0] m_index [WINDOW];

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      u_index[k] = u_head_data[64*k +: 32];
      u_value[k] = u_head_data[64*k+32 +: 32];
      v_index[k] = v_head_data[64*k +: 32];
      v_value[k] = v_head_data[64*k+32 +: 32];
      m_index[k] = m_head_data[32*k +: 32];
    end
  end

  // STREAM STATE
  // A retired stream already shows the next row at its head, so its window counts as empty.
  logic u_retired;
  logic v_retired;
  logic m_retired;
  logic row_dead;                          // row-last issued, remaining entries are dropped
  logic stuck;                             // the last merge cycle consumed nothing

  logic [WINDOW-1:0] u_valid;
  logic [WINDOW-1:0] v_valid;
  logic [WINDOW-1:0] m_valid;
  logic [WINDOW-1:0] u_last_slot;
  logic [WINDOW-1:0] v_last_slot;
  logic [WINDOW-1:0] m_last_slot;
  logic              u_ended;
  logic              v_ended;
  logic              m_ended;

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      u_valid[k] = !u_retired && (u_head_count > 4'(k));
      v_valid[k] = !v_retired && (v_head_count > 4'(k));
      m_valid[k] = !m_retired && (m_head_count > 4'(k));
      if (k == WINDOW - 1) begin
        u_last_slot[k] = u_head_count >= 4'(WINDOW);
        v_last_slot[k] = v_head_count >= 4'(WINDOW);
        m_last_slot[k] = m_head_count >= 4'(WINDOW);
      end else begin
        u_last_slot[k] = u_head_count == 4'(k + 1);
        v_last_slot[k] = v_head_count == 4'(k + 1);
        m_last_slot[k] = m_head_count == 4'(k + 1);
      end
    end
  end

  // A stream whose remaining row lies wholly in its window sets no limit.
  assign u_ended = u_retired || (u_head_end && (u_head_count <= 4'(WINDOW)));
  assign v_ended = v_retired || (v_head_end && (v_head_count <= 4'(WINDOW)));
  assign m_ended = m_retired || (m_head_end && (m_head_count <= 4'(WINDOW)));

  // PAIRWISE COMPARES
  // Every entry is compared with every entry of the other streams, and the last valid slot is
  // selected afterwards, so a single 32-bit compare lies in the loop.
  logic [WINDOW-1:0] u_below_u;
  logic [WINDOW-1:0] u_below_v;
  logic [WINDOW-1:0] u_below_m;
  logic [WINDOW-1:0] v_below_u;
  logic [WINDOW-1:0] v_below_m;
  logic [WINDOW-1:0] m_below_u;
  logic [WINDOW-1:0] m_below_v;

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      u_below_u[k] = u_ended;
      u_below_v[k] = v_ended;
      u_below_m[k] = m_ended;
      v_below_u[k] = u_ended;
      v_below_m[k] = m_ended;
      m_below_u[k] = u_ended;
      m_below_v[k] = v_ended;
      for (int j = 0; j < WINDOW; j++) begin
        u_below_u[k] = u_below_u[k] | (u_last_slot[j] & (u_index[k] <= u_index[j]));
        u_below_v[k] = u_below_v[k] | (v_last_slot[j] & (u_index[k] <= v_index[j]));
        u_below_m[k] = u_below_m[k] | (m_last_slot[j] & (u_index[k] <= m_index[j]));
        v_below_u[k] = v_below_u[k] | (u_last_slot[j] & (v_index[k] <= u_index[j]));
        v_below_m[k] = v_below_m[k] | (m_last_slot[j] & (v_index[k] <= m_index[j]));
        m_below_u[k] = m_below_u[k] | (u_last_slot[j] & (m_index[k] <= u_index[j]));
        m_below_v[k] = m_below_v[k] | (v_last_slot[j] & (m_index[k] <= v_index[j]));
      end
    end
  end

  // CONSUMED ENTRIES
  // An entry is consumed when it lies at or below every bounding stream's last index, which is
  // at or below the least of them. The run keeps the count a prefix even on unsorted input, and
  // u is held to its own last index too, so that no u slot above the limit is ever marked.
  logic [WINDOW:0] u_run;
  logic [WINDOW:0] v_run;
  logic [WINDOW:0] m_run;
  logic [2:0]      u_take_count;
  logic [2:0]      v_take_count;
  logic [2:0]      m_take_count;
  logic            u_take_all;
  logic            v_take_all;
  logic            m_take_all;

  assign u_run[0] = 1'b1;
  assign v_run[0] = 1'b1;
  assign m_run[0] = 1'b1;

  for (genvar k = 0; k < WINDOW; k++) begin : g_run
    assign u_run[k+1] = u_run[k] & u_valid[k] & u_below_u[k] & u_below_v[k] & u_below_m[k];
    assign v_run[k+1] = v_run[k] & v_valid[k] & v_below_u[k] & v_below_m[k];
    assign m_run[k+1] = m_run[k] & m_valid[k] & m_below_u[k] & m_below_v[k];
  end

  always_comb begin
    u_take_count = 3'd0;
    v_take_count = 3'd0;
    m_take_count = 3'd0;
    u_take_all = 1'b1;
    v_take_all = 1'b1;
    m_take_all = 1'b1;
    for (int k = 1; k < WINDOW; k++) begin
      u_take_count = u_take_count | ((u_run[k] & ~u_run[k+1]) ? 3'(k) : 3'd0);
      v_take_count = v_take_count | ((v_run[k] & ~v_run[k+1]) ? 3'(k) : 3'd0);
      m_take_count = m_take_count | ((m_run[k] & ~m_run[k+1]) ? 3'(k) : 3'd0);
    end
    u_take_count = u_take_count | (u_run[WINDOW] ? 3'(WINDOW) : 3'd0);
    v_take_count = v_take_count | (v_run[WINDOW] ? 3'(WINDOW) : 3'd0);
    m_take_count = m_take_count | (m_run[WINDOW] ? 3'(WINDOW) : 3'd0);
    for (int k = 0; k < WINDOW; k++) begin
      u_take_all = u_take_all & (u_run[k+1] | ~u_valid[k]);
      v_take_all = v_take_all & (v_run[k+1] | ~v_valid[k]);
      m_take_all = m_take_all & (m_run[k+1] | ~m_valid[k]);
    end
  end

  // MATCHES
  logic [WINDOW-1:0]        u_in_v;
  logic [WINDOW-1:0]        u_in_m;
  logic [WINDOW*WINDOW-1:0] select;

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      u_in_v[k] = 1'b0;
      u_in_m[k] = 1'b0;
      for (int j = 0; j < WINDOW; j++) begin
        select[WINDOW*k+j] = v_valid[j] & (u_index[k] == v_index[j]);
        u_in_v[k] = u_in_v[k] | select[WINDOW*k+j];
        u_in_m[k] = u_in_m[k] | (m_valid[j] & (u_index[k] == m_index[j]));
      end
    end
  end

  // CYCLE CONTROL
  // The row has no further survivors once u or v is used up, or the mask in structural mode.
  // The mask mode counts only once the row's configuration is queued: before its first u write
  // the configuration shown belongs to no row.
  logic structural;
  logic row_closed;
  logic waiting;
  logic merge_go;
  logic announce;
  logic drop;
  logic unstick;
  logic row_over;
  logic row_complete;
  logic [WINDOW-1:0] mark;

  assign structural = row_mask_mode == MASK_STRUCTURAL;
  assign row_closed = (u_ended && !u_valid[0]) || (v_ended && !v_valid[0]) || (row_config_valid && structural && m_ended && !m_valid[0]);
  assign waiting = (!u_ended && !u_valid[0]) || (!v_ended && !v_valid[0]) || (!m_ended && !m_valid[0]) || (!u_retired && !row_config_valid);
  assign announce = !row_dead && row_closed && issue_room;
  assign drop = row_dead || announce;
  assign merge_go = !row_dead && !row_closed && !waiting && !stuck && issue_room;
  assign unstick = !row_dead && !row_closed && !waiting && stuck;
  assign row_over = (u_ended && u_take_all) || (v_ended && v_take_all) || (structural && m_ended && m_take_all);

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      mark[k] = merge_go & u_run[k+1] & u_in_v[k] & (u_in_m[k] ^ row_mask_mode);
    end
  end

  assign issue_marked_next = |mark;
  assign issue_last_next = announce || (merge_go && row_over);

  // POPS
  // On unsorted input a merge cycle can consume nothing; the next cycle then drops one entry
  // so that the row still moves.
  logic [2:0] u_drop_count;
  logic [2:0] v_drop_count;
  logic [2:0] m_drop_count;

  assign u_drop_count = u_retired ? 3'd0 : (u_head_count >= 4'(WINDOW)) ? 3'(WINDOW) : u_head_count[2:0];
  assign v_drop_count = v_retired ? 3'd0 : (v_head_count >= 4'(WINDOW)) ? 3'(WINDOW) : v_head_count[2:0];
  assign m_drop_count = m_retired ? 3'd0 : (m_head_count >= 4'(WINDOW)) ? 3'(WINDOW) : m_head_count[2:0];

  always_comb begin
    u_pop_count = 3'd0;
    v_pop_count = 3'd0;
    m_pop_count = 3'd0;
    u_pop_row = 1'b0;
    v_pop_row = 1'b0;
    m_pop_row = 1'b0;
    if (drop) begin
      u_pop_count = u_drop_count;
      v_pop_count = v_drop_count;
      m_pop_count = m_drop_count;
      u_pop_row = !u_retired && u_ended;
      v_pop_row = !v_retired && v_ended;
      m_pop_row = !m_retired && m_ended;
    end else if (merge_go) begin
      u_pop_count = u_take_count;
      v_pop_count = v_take_count;
      m_pop_count = m_take_count;
      u_pop_row = !u_retired && u_ended && u_take_all;
      v_pop_row = !v_retired && v_ended && v_take_all;
      m_pop_row = !m_retired && m_ended && m_take_all;
    end else if (unstick) begin
      u_pop_count = {2'b00, u_valid[0]};
      v_pop_count = {2'b00, !u_valid[0] && v_valid[0]};
      m_pop_count = {2'b00, !u_valid[0] && !v_valid[0] && m_valid[0]};
    end
  end

  assign row_complete = (u_retired || u_pop_row) && (v_retired || v_pop_row) && (m_retired || m_pop_row);

  // STATE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_retired <= 1'b0;
      v_retired <= 1'b0;
      m_retired <= 1'b0;
      row_dead <= 1'b0;
      stuck <= 1'b0;
      issue_valid <= '0;
      issue_last <= 1'b0;
    end else begin
      u_retired <= !row_complete && (u_retired || u_pop_row);
      v_retired <= !row_complete && (v_retired || v_pop_row);
      m_retired <= !row_complete && (m_retired || m_pop_row);
      row_dead <= !row_complete && (row_dead || issue_last_next);
      stuck <= merge_go && !u_run[1] && !v_run[1] && !m_run[1] && !m_pop_row;
      issue_valid <= mark;
      issue_last <= issue_last_next;
    end
  end

  // ISSUE REGISTER
  logic group_clk;

  ewu_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (issue_marked_next),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    issue_op <= row_op;
    issue_select <= select;
    for (int j = 0; j < WINDOW; j++) begin
      issue_v_value[32*j +: 32] <= v_value[j];
    end
  end

  for (genvar k = 0; k < WINDOW; k++) begin : g_slot
    logic        slot_clk;
    logic [31:0] slot_index;
    logic [31:0] slot_value;

    ewu_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (mark[k]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_index <= u_index[k];
      slot_value <= u_value[k];
    end

    assign issue_index[32*k +: 32] = slot_index;
    assign issue_u_value[32*k +: 32] = slot_value;
  end

  // CHECKS
  // An independent least of the bounding last indices: no marked slot may lie above it.
  logic [32:0] check_limit;

  always_comb begin
    check_limit = 33'h1_0000_0000;
    for (int k = 0; k < WINDOW; k++) begin
      if (!u_ended && u_last_slot[k] && ({1'b0, u_index[k]} < check_limit)) begin
        check_limit = {1'b0, u_index[k]};
      end
      if (!v_ended && v_last_slot[k] && ({1'b0, v_index[k]} < check_limit)) begin
        check_limit = {1'b0, v_index[k]};
      end
      if (!m_ended && m_last_slot[k] && ({1'b0, m_index[k]} < check_limit)) begin
        check_limit = {1'b0, m_index[k]};
      end
    end
  end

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
      for (int k = 0; k < WINDOW; k++) begin
        if (mark[k]) begin
          assert ({1'b0, u_index[k]} <= check_limit);
        end
      end
      assert (!(u_pop_row && (u_pop_count != u_head_count[2:0] || !u_head_end)));
      assert (!(v_pop_row && (v_pop_count != v_head_count[2:0] || !v_head_end)));
      assert (!(m_pop_row && (m_pop_count != m_head_count[2:0] || !m_head_end)));
    end
  end

endmodule
