// Configuration ring stage on ring_clk with the ring-side configuration register.
module ewu_ring (
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,
  output logic [3:0] config_op,
  output logic       config_mask_mode
);

  import ewu_pkg::*;

  // INPUT REGISTER
  logic [7:0] in_byte;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_byte <= 8'h00;
    end else begin
      in_byte <= ring_in;
    end
  end

  // BYTE CLASSES
  logic is_header;
  logic is_payload;
  logic hop_zero;

  assign is_header = in_byte[7] && (in_byte[6:4] == 3'b000);
  assign is_payload = (in_byte[7:5] == 3'b010);
  assign hop_zero = (in_byte[3:0] == 4'd0);

  // FRAMING
  logic       header_pending;    // last byte was a header with hop count 0
  logic       pass_next;         // last byte was a header passed on, so this byte goes on unchanged
  logic       load;
  logic       pending_next;
  logic       pass_next_next;
  logic [7:0] out_next;

  always_comb begin
    load = 1'b0;
    pending_next = 1'b0;
    pass_next_next = 1'b0;
    out_next = in_byte;
    if (pass_next) begin
      out_next = in_byte;
    end else if (header_pending && is_payload) begin
      load = 1'b1;
      out_next = 8'h00;
    end else if (is_header && hop_zero) begin
      pending_next = 1'b1;
      out_next = 8'h00;
    end else if (is_header) begin
      pass_next_next = 1'b1;
      out_next = {in_byte[7:4], in_byte[3:0] - 4'd1};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      pass_next <= 1'b0;
    end else begin
      header_pending <= pending_next;
      pass_next <= pass_next_next;
    end
  end

  // CONFIGURATION REGISTER
  logic [3:0] op_q;
  logic       mask_mode_q;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      op_q <= OP_FP_MUL;
      mask_mode_q <= MASK_STRUCTURAL;
    end else if (load) begin
      op_q <= in_byte[3:0];
      mask_mode_q <= in_byte[4];
    end
  end

  assign config_op = op_q;
  assign config_mask_mode = mask_mode_q;

  // OUTPUT REGISTER
  logic [7:0] out_byte;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_byte <= 8'h00;
    end else begin
      out_byte <= out_next;
    end
  end

  assign ring_out = out_byte;

endmodule
