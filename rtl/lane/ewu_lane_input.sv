// Lane input register for the three write buses and the configuration queue of the rows.
module ewu_lane_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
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
  output logic         wr_u_valid,
  output logic [2:0]   wr_u_count,
  output logic         wr_u_last,
  output logic [255:0] wr_u_data,
  output logic         wr_v_valid,
  output logic [2:0]   wr_v_count,
  output logic         wr_v_last,
  output logic [255:0] wr_v_data,
  output logic         wr_m_valid,
  output logic [2:0]   wr_m_count,
  output logic         wr_m_last,
  output logic [127:0] wr_m_data,
  input  logic         u_pop_row,       // u retires its current row
  output logic [3:0]   row_op,
  output logic         row_mask_mode,
  output logic         row_config_valid
);

  import ewu_pkg::*;

  // WRITE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_u_valid <= 1'b0;
      wr_v_valid <= 1'b0;
      wr_m_valid <= 1'b0;
    end else begin
      wr_u_valid <= in_u_valid;
      wr_v_valid <= in_v_valid;
      wr_m_valid <= in_m_valid;
    end
  end

  // WRITE DATA
  // Count and last only matter with their valid, so they stay with the gated data.
  logic u_clk;
  logic v_clk;
  logic m_clk;
  logic [3:0] u_op;
  logic       u_mask_mode;

  ewu_clock_gate u_u_gate (
    .clk       (clk),
    .enable    (in_u_valid),
    .scan_en   (scan_en),
    .gated_clk (u_clk)
  );

  ewu_clock_gate u_v_gate (
    .clk       (clk),
    .enable    (in_v_valid),
    .scan_en   (scan_en),
    .gated_clk (v_clk)
  );

  ewu_clock_gate u_m_gate (
    .clk       (clk),
    .enable    (in_m_valid),
    .scan_en   (scan_en),
    .gated_clk (m_clk)
  );

  always_ff @(posedge u_clk) begin
    wr_u_count <= in_u_count;
    wr_u_last <= in_u_last;
    wr_u_data <= in_u_data;
    u_op <= in_u_op;
    u_mask_mode <= in_u_mask_mode;
  end

  always_ff @(posedge v_clk) begin
    wr_v_count <= in_v_count;
    wr_v_last <= in_v_last;
    wr_v_data <= in_v_data;
  end

  always_ff @(posedge m_clk) begin
    wr_m_count <= in_m_count;
    wr_m_last <= in_m_last;
    wr_m_data <= in_m_data;
  end

  // ROW START ON U
  logic u_row_open;   // a u row has started and its last write has not come
  logic config_push;

  assign config_push = wr_u_valid && !u_row_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_row_open <= 1'b0;
    end else if (wr_u_valid) begin
      u_row_open <= !wr_u_last;
    end
  end

  // CONFIGURATION QUEUE
  // Rows that hold a row-end slot, plus the one open row, never exceed ROW_SLOTS.
  logic [4:0] config_slot [ROW_SLOTS];
  logic [2:0] config_read;
  logic [2:0] config_write;
  logic [3:0] config_fill;
  logic [4:0] config_current;
  logic [4:0] config_following;
  logic [4:0] config_pushed;   // the pushed row, else the register holds its value
  logic [4:0] config_stay;
  logic [4:0] config_after_pop;

  always_ff @(posedge clk) begin
    if (config_push) begin
      config_slot[config_write] <= {u_mask_mode, u_op};
    end
  end

  always_comb begin
    config_current = config_slot[config_read];
    config_following = config_slot[config_read + 3'd1];
    config_pushed = config_push ? {u_mask_mode, u_op} : {row_mask_mode, row_op};
    config_stay = (config_fill != 4'd0) ? config_current : config_pushed;
    config_after_pop = (config_fill > 4'd1) ? config_following : config_pushed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_read <= 3'd0;
      config_write <= 3'd0;
      config_fill <= 4'd0;
      row_config_valid <= 1'b0;
    end else begin
      if (config_push) begin
        config_write <= config_write + 3'd1;
      end
      if (u_pop_row) begin
        config_read <= config_read + 3'd1;
      end
      config_fill <= config_fill + {3'd0, config_push} - {3'd0, u_pop_row};
      if (u_pop_row) begin
        row_config_valid <= (config_fill > 4'd1) || config_push;
      end else begin
        row_config_valid <= (config_fill != 4'd0) || config_push;
      end
    end
  end

  // CURRENT ROW CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_op <= OP_FP_MUL;
      row_mask_mode <= MASK_STRUCTURAL;
    end else if (u_pop_row) begin
      {row_mask_mode, row_op} <= config_after_pop;
    end else begin
      {row_mask_mode, row_op} <= config_stay;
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
      assert (!config_push || config_fill < 4'(ROW_SLOTS));
      assert (!u_pop_row || config_fill != 4'd0);
    end
  end

endmodule
