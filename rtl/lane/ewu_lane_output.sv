// Output queue and register of the lane, with its word credits to the collector.
module ewu_lane_output
  import ewu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // HALF-BEATS FROM THE COMPACTOR
  input  logic         first_valid,
  input  logic [2:0]   first_count,
  input  logic         first_last,
  input  logic         first_word,
  input  logic [255:0] first_data,
  input  logic         second_valid,
  input  logic [2:0]   second_count,
  input  logic         second_word,
  input  logic [255:0] second_data,

  // ROOM FOR THE MERGE
  input  logic [3:0]   pending_next,
  input  logic         issue_marked_next,
  input  logic         issue_last_next,
  output logic         issue_room,
  output logic         queue_idle,

  // COLLECTOR
  output logic         out_valid,
  output logic [2:0]   out_count,
  output logic         out_last,
  output logic [255:0] out_data,
  input  logic         out_credit
);

  localparam int DEPTH = 8;                      // half-beats in the output queue
  localparam int POINTER_BITS = $clog2(DEPTH);

  // QUEUE
  logic [DEPTH-1:0][255:0] queue_data;
  logic [DEPTH-1:0][2:0]   queue_count;
  logic [DEPTH-1:0]        queue_last;
  logic [DEPTH-1:0]        queue_word;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   occupancy;
  logic [6:0]              credits;              // collector words free for this lane

  logic [POINTER_BITS-1:0] second_pointer;
  logic                    head_valid;
  logic                    send;
  logic [1:0]              pushes;
  logic [POINTER_BITS:0]   occupancy_next;

  assign second_pointer = write_pointer + 1'b1;
  assign queue_idle = (occupancy == '0) && (credits != 7'd0);
  assign head_valid = occupancy != '0;
  assign send = head_valid && (!queue_word[read_pointer] || (credits != 7'd0));
  assign pushes = {1'b0, first_valid} + {1'b0, second_valid};
  assign occupancy_next = occupancy + {{(POINTER_BITS-1){1'b0}}, pushes} - {{POINTER_BITS{1'b0}}, send};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         take_first;
    logic         take_second;
    logic         entry_clk;
    logic [255:0] data_q;
    logic [2:0]   count_q;
    logic         last_q;
    logic         word_q;

    assign take_first = first_valid && (write_pointer == POINTER_BITS'(e));
    assign take_second = second_valid && (second_pointer == POINTER_BITS'(e));

    ewu_clock_gate u_gate (
      .clk       (clk),
      .enable    (take_first || take_second),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= take_first ? first_data : second_data;
      count_q <= take_first ? first_count : second_count;
      last_q <= take_first ? first_last : 1'b1;
      word_q <= take_first ? first_word : second_word;
    end

    assign queue_data[e] = data_q;
    assign queue_count[e] = count_q;
    assign queue_last[e] = last_q;
    assign queue_word[e] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      credits <= 7'(OUT_WORDS);
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(pushes);
      read_pointer <= read_pointer + POINTER_BITS'(send);
      occupancy <= occupancy_next;
      credits <= credits - {6'd0, send && queue_word[read_pointer]} + {6'd0, out_credit};
    end
  end

  // ROOM
  // The merge issues a group only while the queue can take every half-beat that the groups in
  // flight and the held entries may still make, plus two for the new group.
  logic [5:0] committed;
  logic       room_for_none;
  logic       room_for_one;
  logic       room_for_two;

  assign committed = {{(5-POINTER_BITS){1'b0}}, occupancy_next} + {2'b00, pending_next};
  assign room_for_none = committed <= 6'(DEPTH - 2);
  assign room_for_one = committed <= 6'(DEPTH - 3);
  assign room_for_two = committed <= 6'(DEPTH - 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_room <= 1'b0;
    end else if (issue_marked_next && issue_last_next) begin
      issue_room <= room_for_two;
    end else if (issue_marked_next || issue_last_next) begin
      issue_room <= room_for_one;
    end else begin
      issue_room <= room_for_none;
    end
  end

  // OUTPUT REGISTER
  logic out_clk;

  ewu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= queue_data[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_count <= 3'd0;
      out_last <= 1'b0;
    end else begin
      out_valid <= send;
      if (send) begin
        out_count <= queue_count[read_pointer];
        out_last <= queue_last[read_pointer];
      end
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
      assert (occupancy_next <= (POINTER_BITS + 1)'(DEPTH));
      assert (!(out_credit && credits >= 7'(OUT_WORDS)));
    end
  end

endmodule
