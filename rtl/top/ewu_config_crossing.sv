// Configuration crossing from ring_clk into clk with a two-sample filter.
module ewu_config_crossing (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] ring_op,
  input  logic       ring_mask_mode,
  output logic       config_valid,
  output logic [3:0] config_op,
  output logic       config_mask_mode
);

  // SYNCHRONIZERS
  logic [4:0] ring_config;
  logic [4:0] sample;

  assign ring_config = {ring_mask_mode, ring_op};

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : gen_sync
      ewu_sync u_sync (
        .clk (clk),
        .d   (ring_config[bit_index]),
        .q   (sample[bit_index])
      );
    end
  endgenerate

  // FILTER
  logic [4:0] previous;
  logic       previous_valid;    // previous holds a sample taken after the core reset
  logic       stable;
  logic       valid_q;
  logic [4:0] copy_q;

  always_ff @(posedge clk) begin
    previous <= sample;
  end

  // The bits of one ring write can resolve a core cycle apart, so the copy only takes a value that
  // was sampled twice in a row. The first sample after a core reset does not count as a match.
  assign stable = previous_valid && (sample == previous);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      previous_valid <= 1'b1;
      if (stable) begin
        valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stable) begin
      copy_q <= sample;
    end
  end

  assign config_valid = valid_q;
  assign config_op = copy_q[3:0];
  assign config_mask_mode = copy_q[4];

endmodule
