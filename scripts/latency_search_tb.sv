`timescale 1ns/1ps
module ewu_latency_search;
  localparam int U = 0;
  localparam int V = 1;
  localparam int M = 2;
  localparam int BOUND = 24;
  localparam int NEVER = 32'h3fff_ffff;
  localparam real CLK_NS = 0.952;
  localparam real RING_NS = 5.0;

  logic          clk;
  logic          rst_n;
  logic          west_valid [3];
  logic          west_ready [3];
  logic          west_last [3];
  logic [3:0]    west_count [3];
  logic [511:0]  west_data [3];
  logic          east_valid;
  logic          east_ready;
  logic          east_last;
  logic [3:0]    east_count;
  logic [511:0]  east_data;
  logic          ring_clk;
  logic          ring_rst_n;
  logic [7:0]    ring_in;
  logic [7:0]    ring_out;
  logic [20:0]   scan_out;

  ewu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .west_u_valid (west_valid[U]),
    .west_u_last  (west_last[U]),
    .west_u_ready (west_ready[U]),
    .west_u_count (west_count[U]),
    .west_u_data  (west_data[U]),
    .west_v_valid (west_valid[V]),
    .west_v_last  (west_last[V]),
    .west_v_ready (west_ready[V]),
    .west_v_count (west_count[V]),
    .west_v_data  (west_data[V]),
    .west_m_valid (west_valid[M]),
    .west_m_last  (west_last[M]),
    .west_m_ready (west_ready[M]),
    .west_m_count (west_count[M]),
    .west_m_data  (west_data[M][255:0]),
    .east_valid   (east_valid),
    .east_last    (east_last),
    .east_ready   (east_ready),
    .east_count   (east_count),
    .east_data    (east_data),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (21'd0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // edge_count is the number of clk rising edges so far. Inputs change at falling edges; a handshake
  // seen at a falling edge completes at the next rising edge, edge_count + 1.
  int edge_count;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(0.37);
    forever begin
      #(RING_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  // ROW STATE
  // The row in flight: its entries per stream, the group and acceptance edge of each, and the
  // acceptance edge of each stream's last beat.
  int          row;
  int          row_lane;
  bit          row_odd_start;
  bit          row_complement;
  int          row_op;
  int unsigned index_of [3][$];
  int          group_of [3][$];
  int          slot_of [3][$];
  int          accept_of [3][$];
  int          end_accept [3];
  int          end_group [3];
  int unsigned expect_index [$];
  int unsigned received_index [$];
  int          received_edge [$];
  int          east_end_edge;
  int          errors;
  bit          mask_odd [4];
  int          seed;
  int          detail;
  bit          row_dumped;
  int          which;              // 0: random rows; 1, 2: the review's case, odd or even start
  int          rows;
  int          worst;
  int          timed_survivors;
  int          timed_ends;

  // A missing, extra or misplaced survivor, a row that does not end, or a latency above the bound
  // stops the search.
  function automatic void fail(string text);
    $display("SEARCH FAIL row %0d: %s", row, text);
    errors++;
  endfunction

  // EAST
  always @(negedge clk) begin
    if (east_valid && east_ready) begin
      if (east_count > 8 || (east_count == 0 && !east_last)) begin
        fail($sformatf("east beat with count %0d and last %0d", east_count, east_last));
      end
      for (int e = 0; e < east_count && e < 8; e++) begin
        received_index.push_back(east_data[64 * e +: 32]);
        received_edge.push_back(edge_count + 1);
      end
      if (east_last) begin
        east_end_edge = edge_count + 1;
      end
    end
  end

  // RING
  task automatic ring_byte(logic [7:0] value);
    @(posedge ring_clk);
    ring_in <= value;
  endtask

  task automatic set_config(bit complement, int op);
    ring_byte(8'h80);
    ring_byte({3'b010, complement, 4'(op)});
    ring_byte(8'h00);
    // the load lands one ring edge after the payload; the core copy follows within a few clk edges
    repeat (2) @(posedge ring_clk);
    repeat (12) @(posedge clk);
  endtask

  // WEST
  // Offer one beat of stream s on the first falling edge at or after edge `at`, hold it until it is
  // taken, and record the acceptance edge of its entries (positions first .. first + count - 1).
  task automatic send_beat(int s, int at, int first, int count, bit last);
    int accepted;
    while (edge_count < at) begin
      @(negedge clk);
    end
    @(negedge clk);
    west_valid[s] = 1'b1;
    west_last[s] = last;
    west_count[s] = 4'(count);
    west_data[s] = '0;
    for (int e = 0; e < count; e++) begin
      if (s == M) begin
        west_data[s][32 * e +: 32] = index_of[s][first + e];
      end else begin
        west_data[s][64 * e +: 32] = index_of[s][first + e];
        west_data[s][64 * e + 32 +: 32] = $urandom;
      end
    end
    while (!west_ready[s]) begin
      @(negedge clk);
    end
    accepted = edge_count + 1;
    for (int e = 0; e < count; e++) begin
      accept_of[s][first + e] = accepted;
    end
    if (last) begin
      end_accept[s] = accepted;
    end
    @(negedge clk);
    west_valid[s] = 1'b0;
  endtask

  // ROW BUILDING
  function automatic int pick(int low, int high);
    return low + int'($urandom % unsigned'(high - low + 1));
  endfunction

  function automatic int unsigned last_index(int s);
    return (index_of[s].size() > 0) ? index_of[s][index_of[s].size() - 1] : 0;
  endfunction

  // EXPECTATION AND TIMING
  // The bench's idle condition: every entry accepted before `first` came at least 8 + E edges
  // earlier, and no stream had then sent an index above the least of the streams' last accepted
  // indices (an ended stream counts as unbounded, a stream with no entry as none).
  function automatic bit idle_before(int first);
    int latest;
    int accepted;
    longint least;
    longint stream_last [3];
    bit stream_any [3];
    latest = -1;
    accepted = 0;
    least = 64'h1_0000_0000;
    for (int s = 0; s < 3; s++) begin
      stream_any[s] = 1'b0;
      stream_last[s] = 0;
      for (int k = 0; k < index_of[s].size(); k++) begin
        if (accept_of[s][k] < first) begin
          accepted++;
          stream_any[s] = 1'b1;
          stream_last[s] = index_of[s][k];
          if (accept_of[s][k] > latest) latest = accept_of[s][k];
        end
      end
      if (end_accept[s] < first && end_accept[s] > latest) latest = end_accept[s];
    end
    if (latest >= 0 && first - latest < 8 + accepted) return 1'b0;
    if (accepted == 0) return 1'b1;
    for (int s = 0; s < 3; s++) begin
      if (end_accept[s] < first) continue;
      if (!stream_any[s]) return 1'b0;
      if (stream_last[s] < least) least = stream_last[s];
    end
    for (int s = 0; s < 3; s++) begin
      if (stream_any[s] && stream_last[s] > least) return 1'b0;
    end
    return 1'b1;
  endfunction

  // The bench's row-end rule: the first edge at which some ending stream has ended and every other
  // stream shows an entry at or above its last index, or has ended.
  function automatic int row_end_decide();
    int best;
    int decide;
    int found;
    int unsigned last;
    best = NEVER;
    for (int s = 0; s < 3; s++) begin
      if (s == M && row_complement) continue;
      if (end_accept[s] == NEVER) continue;
      decide = end_accept[s];
      if (index_of[s].size() > 0) begin
        last = last_index(s);
        for (int t = 0; t < 3; t++) begin
          if (t == s) continue;
          found = end_accept[t];
          for (int k = 0; k < index_of[t].size(); k++) begin
            if (index_of[t][k] >= last) begin
              found = accept_of[t][k];
              break;
            end
          end
          if (found > decide) decide = found;
        end
      end
      if (decide < best) best = decide;
    end
    return best;
  endfunction

  // The row's entries with their groups and acceptance edges, for rows worth reading.
  function automatic void dump_row();
    string names [3] = '{"u", "v", "m"};
    string text;
    for (int s = 0; s < 3; s++) begin
      text = "";
      for (int k = 0; k < index_of[s].size(); k++) begin
        text = {text, $sformatf(" %0d@%0d", index_of[s][k], accept_of[s][k])};
      end
      $display("SEARCH detail row %0d %s last@%0d:%s", row, names[s], end_accept[s], text);
    end
    text = "";
    foreach (received_index[k]) begin
      text = {text, $sformatf(" %0d@%0d", received_index[k], received_edge[k])};
    end
    $display("SEARCH detail row %0d east last@%0d:%s", row, east_end_edge, text);
  endfunction

  // odd: the group's mask starts in the odd half of a word, after the lane's earlier rows and the
  // row's earlier groups
  function automatic void report(string kind, int unsigned index, int group, int slot, int latency);
    bit odd;
    odd = row_odd_start;
    for (int k = 0; k < index_of[M].size(); k++) begin
      if (group_of[M][k] < group) odd = !odd;
    end
    $display("SEARCH row %0d lane %0d odd %0d mode %0d op %0d group %0d slot %0d %s %0d latency %0d",
             row, row_lane, odd, row_complement, row_op, group, slot, kind, index, latency);
    if (latency > worst) worst = latency;
    if (latency >= detail && !row_dumped) begin
      dump_row();
      row_dumped = 1'b1;
    end
    if (latency > BOUND) begin
      fail($sformatf("%s %0d: latency %0d above the bound %0d", kind, index, latency, BOUND));
    end
  endfunction

  function automatic void time_row();
    int vp;
    int mp;
    int mask_decide;
    int first;
    int last;
    int decide_end;
    int unsigned index;
    bit in_mask;
    int k;
    expect_index.delete();
    vp = 0;
    mp = 0;
    k = 0;
    for (int up = 0; up < index_of[U].size(); up++) begin
      index = index_of[U][up];
      while (vp < index_of[V].size() && index_of[V][vp] < index) vp++;
      while (mp < index_of[M].size() && index_of[M][mp] < index) mp++;
      if (vp == index_of[V].size()) break;
      if (index_of[V][vp] != index) continue;
      in_mask = mp < index_of[M].size() && index_of[M][mp] == index;
      if (in_mask == row_complement) continue;
      if (!row_complement || mp < index_of[M].size()) begin
        mask_decide = accept_of[M][mp];
      end else begin
        mask_decide = end_accept[M];
      end
      expect_index.push_back(index);
      first = accept_of[U][up];
      last = accept_of[U][up];
      if (accept_of[V][vp] < first) first = accept_of[V][vp];
      if (mask_decide < first) first = mask_decide;
      if (accept_of[V][vp] > last) last = accept_of[V][vp];
      if (mask_decide > last) last = mask_decide;
      if (k < received_index.size() && received_index[k] == index && idle_before(first)) begin
        report("survivor", index, group_of[U][up], slot_of[U][up], received_edge[k] - last);
        timed_survivors++;
      end
      k++;
    end
    if (received_index.size() != expect_index.size()) begin
      fail($sformatf("%0d survivors at the east, %0d expected", received_index.size(), expect_index.size()));
    end
    foreach (expect_index[j]) begin
      if (j < received_index.size() && received_index[j] != expect_index[j]) begin
        fail($sformatf("east entry %0d is index %0d, expected %0d", j, received_index[j], expect_index[j]));
        break;
      end
    end
    decide_end = row_end_decide();
    if (decide_end != NEVER && idle_before(decide_end)) begin
      report("end", 0, -1, -1, east_end_edge - decide_end);
      timed_ends++;
    end
  endfunction

  // ROW PLAN
  // Per stream and group: the first position, the count and whether the beat carries last. A group
  // of a stream that has no beat has count -1.
  int  plan_first [3][3];
  int  plan_count [3][3];
  bit  plan_last [3][3];
  int  plan_pause [3];             // group 1 and 2: edges beyond 8 + E after the previous group

  function automatic void clear_row();
    for (int s = 0; s < 3; s++) begin
      index_of[s].delete();
      group_of[s].delete();
      slot_of[s].delete();
      accept_of[s].delete();
      end_accept[s] = NEVER;
      end_group[s] = -1;
      for (int g = 0; g < 3; g++) begin
        plan_first[s][g] = 0;
        plan_count[s][g] = -1;
        plan_last[s][g] = 1'b0;
      end
    end
    received_index.delete();
    received_edge.delete();
    east_end_edge = NEVER;
    row_dumped = 1'b0;
  endfunction

  // Give stream s a beat in group g of the given indices.
  function automatic void plan_beat(int s, int g, int unsigned indices [$], bit last);
    plan_first[s][g] = index_of[s].size();
    plan_count[s][g] = indices.size();
    plan_last[s][g] = last;
    foreach (indices[k]) begin
      index_of[s].push_back(indices[k]);
      group_of[s].push_back(g);
      slot_of[s].push_back(k);
      accept_of[s].push_back(NEVER);
    end
  endfunction

  // Distinct sorted indices from [low, high].
  function automatic void draw(int count, int low, int high, ref int unsigned chosen [$]);
    int unsigned value;
    bit seen;
    chosen.delete();
    if (high - low + 1 < count) begin
      high = low + count - 1;
    end
    while (chosen.size() < count) begin
      value = unsigned'(pick(low, high));
      seen = 1'b0;
      foreach (chosen[k]) begin
        if (chosen[k] == value) seen = 1'b1;
      end
      if (!seen) chosen.push_back(value);
    end
    chosen.sort();
  endfunction

  // A row has up to three groups, with one beat per stream in each: a prefix (some rows) that ends
  // on one index on every stream, so that the idle condition holds after it; the first beats, full
  // more often than not and with last on some streams; and the rest, with last, on the streams that
  // have not ended. Random mask lengths leave the next row's mask on the lane starting in either
  // half of a word.
  function automatic void random_row();
    int unsigned chosen [$];
    int unsigned u_first [$];
    int g1_low;
    int u_low;
    int high1;
    int shared;
    int span;
    int count [3];
    bit last1 [3];
    int unsigned limit;

    row_complement = 1'($urandom % 2);
    row_op = pick(0, 9);

    // prefix (some rows): every stream ends on one index
    g1_low = pick(0, 4000);
    if (($urandom % 10) < 3) begin
      limit = unsigned'(g1_low + pick(8, 16));
      for (int s = 0; s < 3; s++) begin
        draw(pick(1, 8) - 1, g1_low, int'(limit) - 1, chosen);
        chosen.push_back(limit);
        plan_beat(s, 0, chosen, 1'b0);
      end
      g1_low = int'(limit) + 1;
    end

    // first group: full beats more often than not, in one of two shapes. Near: v often equals u,
    // and u and v start near the group's first index or anywhere in its span, so that mask indices
    // below the operands' heads are skipped in one or more merge cycles. Staggered: each stream
    // takes its own part of the span, so that the merge may consume one stream's window at a time,
    // and v takes u's highest indices so that the last slots can survive.
    span = pick(8, 40);
    for (int s = 0; s < 3; s++) begin
      count[s] = (($urandom % 2) == 0) ? 8 : pick(0, 8);
      last1[s] = (($urandom % 4) == 0) || count[s] == 0;
    end
    if (($urandom % 2) == 0) begin
      u_low = g1_low + ((($urandom % 2) == 0) ? pick(0, 4) : pick(0, span));
      draw(count[U], u_low, u_low + span, u_first);
      plan_beat(U, 1, u_first, last1[U]);
      if (($urandom % 2) == 0 && count[U] > 0) begin
        plan_beat(V, 1, u_first, last1[V]);
      end else begin
        draw(count[V], (u_low - 4 > g1_low) ? u_low - 4 + pick(0, 8) : g1_low + pick(0, 4), u_low + span, chosen);
        plan_beat(V, 1, chosen, last1[V] || count[V] == 0);
      end
      draw(count[M], g1_low, g1_low + span + 8, chosen);
      plan_beat(M, 1, chosen, last1[M]);
    end else begin
      u_low = g1_low + pick(0, span);
      draw(count[U], u_low, u_low + pick(count[U], span), u_first);
      plan_beat(U, 1, u_first, last1[U]);
      u_low = g1_low + pick(0, span);
      draw(count[V], u_low, u_low + pick(count[V], span), chosen);
      if (count[U] > 0 && count[V] > 0) begin
        shared = pick(1, (count[U] < count[V]) ? count[U] : count[V]);
        for (int k = 0; k < shared; k++) begin
          chosen.push_back(u_first[count[U] - 1 - k]);
        end
        chosen.sort();
        for (int k = chosen.size() - 1; k > 0; k--) begin
          if (chosen[k] == chosen[k - 1]) chosen.delete(k);
        end
        while (chosen.size() > count[V]) chosen.delete(0);
      end
      plan_beat(V, 1, chosen, last1[V] || count[V] == 0);
      u_low = g1_low + pick(0, span);
      draw(count[M], u_low, u_low + pick(count[M], span + 8), chosen);
      plan_beat(M, 1, chosen, last1[M]);
    end

    // rest: one beat with last on each stream that has not ended, above every index so far
    high1 = 0;
    for (int s = 0; s < 3; s++) begin
      if (int'(last_index(s)) > high1) high1 = int'(last_index(s));
    end
    for (int s = 0; s < 3; s++) begin
      if (!plan_last[s][1]) begin
        draw(pick(0, 8), high1 + 1, high1 + 50, chosen);
        plan_beat(s, 2, chosen, 1'b1);
      end
    end
    plan_pause[1] = pick(0, 6);
    plan_pause[2] = pick(0, 32);
  endfunction

  // The case of the design review (Brant-EWU specification, Latency): complement mode, FP32 max,
  // first beats on one edge without last, the rest 40 cycles later as empty last beats. Rows before
  // it with a mask of 1 or 2 indices leave its mask starting in the odd or the even half of a word.
  function automatic void case_row(int which);
    int unsigned operand [$] = '{153, 162, 166, 187, 193, 198, 199, 200};
    int unsigned mask [$] = '{150, 151, 152, 160, 163, 164, 168, 200};
    int unsigned none [$];
    int unsigned lead [$];
    if (row < 4) begin
      row_complement = 1'b0;
      row_op = 0;
      lead = (which == 1) ? '{1} : '{1, 2};
      plan_beat(U, 1, '{1, 2}, 1'b1);
      plan_beat(V, 1, '{1, 2}, 1'b1);
      plan_beat(M, 1, lead, 1'b1);
      plan_pause[1] = 0;
      return;
    end
    row_complement = 1'b1;
    row_op = 3;
    plan_beat(U, 1, operand, 1'b0);
    plan_beat(V, 1, operand, 1'b0);
    plan_beat(M, 1, mask, 1'b0);
    for (int s = 0; s < 3; s++) begin
      plan_beat(s, 2, none, 1'b1);
    end
    plan_pause[1] = 0;
    plan_pause[2] = -1;
  endfunction

  // Offer every stream's beat of group g, each on the group's edge or, with skew, up to 3 later.
  task automatic send_group(int g, int at, bit skew);
    int delay [3];
    for (int s = 0; s < 3; s++) begin
      delay[s] = (skew && ($urandom % 10) >= 7) ? pick(1, 3) : 0;
    end
    fork
      if (plan_count[U][g] >= 0) send_beat(U, at + delay[U], plan_first[U][g], plan_count[U][g], plan_last[U][g]);
      if (plan_count[V][g] >= 0) send_beat(V, at + delay[V], plan_first[V][g], plan_count[V][g], plan_last[V][g]);
      if (plan_count[M][g] >= 0) send_beat(M, at + delay[M], plan_first[M][g], plan_count[M][g], plan_last[M][g]);
    join
  endtask

  // ONE ROW
  task automatic run_row(int which);
    int at;
    int entries;
    bit complement;
    int op;
    bit skew;

    complement = row_complement;
    op = row_op;
    clear_row();
    if (which == 0) begin
      random_row();
    end else begin
      case_row(which);
    end
    if (row == 0 || complement != row_complement || op != row_op) begin
      set_config(row_complement, row_op);
    end
    row_lane = row % 4;
    row_odd_start = mask_odd[row_lane];
    skew = which == 0;

    // send: the prefix, then each later group after a pause of at least 8 + E edges
    at = edge_count + 2;
    entries = 0;
    for (int g = 0; g < 3; g++) begin
      if (plan_count[U][g] < 0 && plan_count[V][g] < 0 && plan_count[M][g] < 0) continue;
      if (entries > 0) begin
        // the case row's rest comes 40 edges after its first beats
        at = edge_count + ((plan_pause[g] < 0) ? 40 : 8 + entries + plan_pause[g]);
      end
      send_group(g, at, skew);
      for (int s = 0; s < 3; s++) begin
        if (plan_count[s][g] > 0) entries = entries + plan_count[s][g];
      end
      if (entries == 0) entries = 1;
    end

    // wait for the row's last east beat
    at = edge_count;
    while (east_end_edge == NEVER) begin
      @(negedge clk);
      if (edge_count - at > 2000) begin
        fail("no last beat at the east within 2,000 edges");
        return;
      end
    end
    repeat (4) @(negedge clk);
    time_row();
    if (index_of[M].size() % 2 == 1) begin
      mask_odd[row_lane] = !mask_odd[row_lane];
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rows=%d", rows)) rows = 400;
    if (!$value$plusargs("detail=%d", detail)) detail = BOUND + 1;
    if (!$value$plusargs("case=%d", which)) which = 0;
    void'($urandom(seed));
    errors = 0;
    worst = 0;
    timed_survivors = 0;
    timed_ends = 0;
    row = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in = 8'h00;
    east_ready = 1'b1;
    for (int s = 0; s < 3; s++) begin
      west_valid[s] = 1'b0;
      west_last[s] = 1'b0;
      west_count[s] = 4'd0;
      west_data[s] = '0;
    end
    for (int l = 0; l < 4; l++) mask_odd[l] = 1'b0;
    repeat (6) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #(0.3);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    if (which > 0) rows = 5;
    for (row = 0; row < rows && errors == 0; row++) begin
      run_row(which);
    end
    $display("SEARCH summary seed %0d rows %0d survivors %0d row_ends %0d worst %0d", seed, row,
             timed_survivors, timed_ends, worst);
    if (errors == 0) begin
      $display("SEARCH PASS");
    end
    $finish;
  end
endmodule
