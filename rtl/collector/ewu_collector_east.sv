// East output register with a skid register, so that east_ready reaches only flops.
module ewu_collector_east (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [3:0]   beat_count,
  input  logic [511:0] beat_data,
  output logic         beat_ready,     // the skid register is empty
  output logic         east_valid,
  input  logic         east_ready,
  output logic         east_last,
  output logic [3:0]   east_count,
  output logic [511:0] east_data
);

  logic         skid_valid;
  logic [7:0]   skid_select;           // copies of skid_valid, one per east entry
  logic         skid_last;
  logic [3:0]   skid_count;
  logic [511:0] skid_data;
  logic         out_free;
  logic         out_load;
  logic         skid_load;
  logic         out_clk;
  logic         skid_clk;

  assign beat_ready = !skid_valid;

  // LOAD CONDITIONS
  // A beat goes to the output register when it is free, else to the skid register.
  assign out_free = !east_valid || east_ready;
  assign out_load = out_free && (skid_valid || beat_valid);
  assign skid_load = beat_valid && !out_free;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_last <= 1'b0;
      east_count <= 4'd0;
      skid_valid <= 1'b0;
      skid_select <= 8'h00;
      skid_last <= 1'b0;
      skid_count <= 4'd0;
    end else begin
      if (out_free) begin
        east_valid <= skid_valid || beat_valid;
        skid_valid <= 1'b0;
        skid_select <= 8'h00;
      end else if (beat_valid) begin
        skid_valid <= 1'b1;
        skid_select <= 8'hff;
      end
      if (out_load) begin
        east_last <= skid_valid ? skid_last : beat_last;
        east_count <= skid_valid ? skid_count : beat_count;
      end
      if (skid_load) begin
        skid_last <= beat_last;
        skid_count <= beat_count;
      end
    end
  end

  // DATA
  ewu_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  ewu_clock_gate u_gate_skid (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  // Each east entry takes its select from its own copy of the skid flag, since one flag would drive
  // over five hundred multiplexers.
  for (genvar e = 0; e < 8; e++) begin : g_entry
    always_ff @(posedge out_clk) begin
      east_data[64*e +: 64] <= skid_select[e] ? skid_data[64*e +: 64] : beat_data[64*e +: 64];
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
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
      assert (!(beat_valid && skid_valid));
      assert (skid_select == {8{skid_valid}});
    end
  end

endmodule
