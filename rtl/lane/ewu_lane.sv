// Lane partition: stream buffers, merge, operators, compactor and output register.
module ewu_lane
  import ewu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_u_valid,
  input  logic [2:0]   in_u_count,
  input  logic         in_u_last,
  input  logic [255:0] in_u_data,
  input  logic [3:0]   in_u_op,
  input  logic         in_u_mask_mode,
  input  logic         in_v_valid,
  input  logic [2:0]   in_v_count,
  input  logic         in_v_last,
  input  logic [255:0] in_v_data,
  input  logic         in_m_valid,
  input  logic [2:0]   in_m_count,
  input  logic         in_m_last,
  input  logic [127:0] in_m_data,
  output logic [2:0]   u_credit,
  output logic [2:0]   v_credit,
  output logic [2:0]   m_credit,
  output logic         u_row_credit,
  output logic         v_row_credit,
  output logic         m_row_credit,
  output logic         out_valid,
  output logic [2:0]   out_count,
  output logic         out_last,
  output logic [255:0] out_data,
  input  logic         out_credit,
  input  logic         out_hold,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // COLLECTOR FLOW CONTROL
  // Both signals are registered at the boundary so that no partition path crosses it in one cycle.
  logic hold_q;
  logic credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_q <= 1'b1;
      credit_q <= 1'b0;
    end else begin
      hold_q <= out_hold;
      credit_q <= out_credit;
    end
  end

  // INPUT REGISTER
  logic         wr_u_valid;
  logic [2:0]   wr_u_count;
  logic         wr_u_last;
  logic [255:0] wr_u_data;
  logic         wr_v_valid;
  logic [2:0]   wr_v_count;
  logic         wr_v_last;
  logic [255:0] wr_v_data;
  logic         wr_m_valid;
  logic [2:0]   wr_m_count;
  logic         wr_m_last;
  logic [127:0] wr_m_data;
  logic [3:0]   row_op;
  logic         row_mask_mode;
  logic         row_config_valid;
  logic         u_pop_row;

  ewu_lane_input u_input (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .in_u_valid       (in_u_valid),
    .in_u_count       (in_u_count),
    .in_u_last        (in_u_last),
    .in_u_data        (in_u_data),
    .in_u_op          (in_u_op),
    .in_u_mask_mode   (in_u_mask_mode),
    .in_v_valid       (in_v_valid),
    .in_v_count       (in_v_count),
    .in_v_last        (in_v_last),
    .in_v_data        (in_v_data),
    .in_m_valid       (in_m_valid),
    .in_m_count       (in_m_count),
    .in_m_last        (in_m_last),
    .in_m_data        (in_m_data),
    .wr_u_valid       (wr_u_valid),
    .wr_u_count       (wr_u_count),
    .wr_u_last        (wr_u_last),
    .wr_u_data        (wr_u_data),
    .wr_v_valid       (wr_v_valid),
    .wr_v_count       (wr_v_count),
    .wr_v_last        (wr_v_last),
    .wr_v_data        (wr_v_data),
    .wr_m_valid       (wr_m_valid),
    .wr_m_count       (wr_m_count),
    .wr_m_last        (wr_m_last),
    .wr_m_data        (wr_m_data),
    .u_pop_row        (u_pop_row),
    .row_op           (row_op),
    .row_mask_mode    (row_mask_mode),
    .row_config_valid (row_config_valid)
  );

  // STREAM BUFFERS
  logic [3:0]   u_head_count;
  logic         u_head_end;
  logic [511:0] u_head_data;
  logic [2:0]   u_pop_count;
  logic [3:0]   v_head_count;
  logic         v_head_end;
  logic [511:0] v_head_data;
  logic [2:0]   v_pop_count;
  logic         v_pop_row;
  logic [3:0]   m_head_count;
  logic         m_head_end;
  logic [255:0] m_head_data;
  logic [2:0]   m_pop_count;
  logic         m_pop_row;

  ewu_fiber_buffer u_buffer_u (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .wr_valid   (wr_u_valid),
    .wr_count   (wr_u_count),
    .wr_last    (wr_u_last),
    .wr_data    (wr_u_data),
    .head_count (u_head_count),
    .head_end   (u_head_end),
    .head_data  (u_head_data),
    .pop_count  (u_pop_count),
    .pop_row    (u_pop_row),
    .credit     (u_credit),
    .row_credit (u_row_credit)
  );

  ewu_fiber_buffer u_buffer_v (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .wr_valid   (wr_v_valid),
    .wr_count   (wr_v_count),
    .wr_last    (wr_v_last),
    .wr_data    (wr_v_data),
    .head_count (v_head_count),
    .head_end   (v_head_end),
    .head_data  (v_head_data),
    .pop_count  (v_pop_count),
    .pop_row    (v_pop_row),
    .credit     (v_credit),
    .row_credit (v_row_credit)
  );

  ewu_mask_buffer u_buffer_m (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .wr_valid   (wr_m_valid),
    .wr_count   (wr_m_count),
    .wr_last    (wr_m_last),
    .wr_data    (wr_m_data),
    .head_count (m_head_count),
    .head_end   (m_head_end),
    .head_data  (m_head_data),
    .pop_count  (m_pop_count),
    .pop_row    (m_pop_row),
    .credit     (m_credit),
    .row_credit (m_row_credit)
  );

  // MERGE
  logic                     issue_room;
  logic [WINDOW-1:0]        issue_valid;
  logic                     issue_last;
  logic [3:0]               issue_op;
  logic [WINDOW*32-1:0]     issue_index;
  logic [WINDOW*32-1:0]     issue_u_value;
  logic [WINDOW*32-1:0]     issue_v_value;
  logic [WINDOW*WINDOW-1:0] issue_select;
  logic                     issue_marked_next;
  logic                     issue_last_next;

  ewu_merge u_merge (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .u_head_count      (u_head_count),
    .u_head_end        (u_head_end),
    .u_head_data       (u_head_data),
    .u_pop_count       (u_pop_count),
    .u_pop_row         (u_pop_row),
    .v_head_count      (v_head_count),
    .v_head_end        (v_head_end),
    .v_head_data       (v_head_data),
    .v_pop_count       (v_pop_count),
    .v_pop_row         (v_pop_row),
    .m_head_count      (m_head_count),
    .m_head_end        (m_head_end),
    .m_head_data       (m_head_data),
    .m_pop_count       (m_pop_count),
    .m_pop_row         (m_pop_row),
    .row_op            (row_op),
    .row_mask_mode     (row_mask_mode),
    .row_config_valid  (row_config_valid),
    .issue_room        (issue_room),
    .issue_valid       (issue_valid),
    .issue_last        (issue_last),
    .issue_op          (issue_op),
    .issue_index       (issue_index),
    .issue_u_value     (issue_u_value),
    .issue_v_value     (issue_v_value),
    .issue_select      (issue_select),
    .issue_marked_next (issue_marked_next),
    .issue_last_next   (issue_last_next)
  );

  // OPERATORS
  // One unit per u window slot; the lane is built for the planned window of four.
  logic [WINDOW*32-1:0] result;

  ewu_op_unit u_op0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .in_valid    (issue_valid[0]),
    .in_op       (issue_op),
    .in_a        (issue_u_value[31:0]),
    .in_b_window (issue_v_value),
    .in_b_select (issue_select[WINDOW-1:0]),
    .out_result  (result[31:0])
  );

  ewu_op_unit u_op1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .in_valid    (issue_valid[1]),
    .in_op       (issue_op),
    .in_a        (issue_u_value[63:32]),
    .in_b_window (issue_v_value),
    .in_b_select (issue_select[2*WINDOW-1:WINDOW]),
    .out_result  (result[63:32])
  );

  ewu_op_unit u_op2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .in_valid    (issue_valid[2]),
    .in_op       (issue_op),
    .in_a        (issue_u_value[95:64]),
    .in_b_window (issue_v_value),
    .in_b_select (issue_select[3*WINDOW-1:2*WINDOW]),
    .out_result  (result[95:64])
  );

  ewu_op_unit u_op3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .in_valid    (issue_valid[3]),
    .in_op       (issue_op),
    .in_a        (issue_u_value[127:96]),
    .in_b_window (issue_v_value),
    .in_b_select (issue_select[4*WINDOW-1:3*WINDOW]),
    .out_result  (result[127:96])
  );

  // COMPACTOR
  logic         first_valid;
  logic [2:0]   first_count;
  logic         first_last;
  logic         first_word;
  logic [255:0] first_data;
  logic         second_valid;
  logic [2:0]   second_count;
  logic         second_word;
  logic [255:0] second_data;
  logic [3:0]   pending_next;
  logic         queue_idle;

  ewu_compactor u_compactor (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .out_hold     (hold_q),
    .queue_idle   (queue_idle),
    .issue_valid  (issue_valid),
    .issue_last   (issue_last),
    .issue_index  (issue_index),
    .result       (result),
    .first_valid  (first_valid),
    .first_count  (first_count),
    .first_last   (first_last),
    .first_word   (first_word),
    .first_data   (first_data),
    .second_valid (second_valid),
    .second_count (second_count),
    .second_word  (second_word),
    .second_data  (second_data),
    .pending_next (pending_next)
  );

  // OUTPUT REGISTER
  ewu_lane_output u_output (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .first_valid       (first_valid),
    .first_count       (first_count),
    .first_last        (first_last),
    .first_word        (first_word),
    .first_data        (first_data),
    .second_valid      (second_valid),
    .second_count      (second_count),
    .second_word       (second_word),
    .second_data       (second_data),
    .pending_next      (pending_next),
    .issue_marked_next (issue_marked_next),
    .issue_last_next   (issue_last_next),
    .issue_room        (issue_room),
    .queue_idle        (queue_idle),
    .out_valid         (out_valid),
    .out_count         (out_count),
    .out_last          (out_last),
    .out_data          (out_data),
    .out_credit        (credit_q)
  );

  // SCAN
  // Chains are stitched after synthesis, so the scan outputs stay low in the RTL.
  assign scan_out = 4'd0;

endmodule
