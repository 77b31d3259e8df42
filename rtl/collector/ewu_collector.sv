// Collector partition: four lane bands that each form a registered 512-bit beat, returned in issue order.
module ewu_collector (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [3:0]    in_valid,      // lane i in bit i
  input  logic [11:0]   in_count,      // lane i in bits 3i+2..3i
  input  logic [3:0]    in_last,
  input  logic [1023:0] in_data,       // lane i in bits 256i+255..256i
  output logic [3:0]    in_credit,     // to lane i out_credit (registered)
  output logic [3:0]    in_hold,       // to lane i out_hold (registered)
  output logic          east_valid,    // from the east skid register
  input  logic          east_ready,
  output logic          east_last,
  output logic [3:0]    east_count,
  output logic [511:0]  east_data,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic          test_mode,
  input  logic [1:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]    scan_out
);

  logic          rst_q_n;               // partition reset, registered at the input

  logic [3:0]    head_next;
  logic [3:0]    band_take;
  logic [3:0]    band_valid;
  logic [15:0]   band_count;
  logic [3:0]    band_last;
  logic [2047:0] band_data;

  logic [3:0]    ram_a_enable;
  logic [3:0]    ram_a_wr_en;
  logic [23:0]   ram_a_addr;
  logic [1023:0] ram_a_wr_data;
  logic [1023:0] ram_a_rd_data;
  logic [3:0]    ram_b_enable;
  logic [3:0]    ram_b_wr_en;
  logic [23:0]   ram_b_addr;
  logic [1023:0] ram_b_wr_data;
  logic [1023:0] ram_b_rd_data;

  logic          beat_ready;
  logic          beat_valid;
  logic          beat_last;
  logic [3:0]    beat_count;
  logic [511:0]  beat_data;

  // RESET REGISTER
  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // LANE BANDS
  for (genvar i = 0; i < 4; i++) begin : g_band
    ewu_collector_band u_band (
      .clk           (clk),
      .rst_n         (rst_q_n),
      .scan_en       (scan_en),
      .in_valid      (in_valid[i]),
      .in_count      (in_count[3*i +: 3]),
      .in_last       (in_last[i]),
      .in_data       (in_data[256*i +: 256]),
      .in_hold       (in_hold[i]),
      .in_credit     (in_credit[i]),
      .head_next     (head_next[i]),
      .beat_take     (band_take[i]),
      .beat_valid    (band_valid[i]),
      .beat_count    (band_count[4*i +: 4]),
      .beat_last     (band_last[i]),
      .beat_data     (band_data[512*i +: 512]),
      .ram_a_enable  (ram_a_enable[i]),
      .ram_a_wr_en   (ram_a_wr_en[i]),
      .ram_a_addr    (ram_a_addr[6*i +: 6]),
      .ram_a_wr_data (ram_a_wr_data[256*i +: 256]),
      .ram_a_rd_data (ram_a_rd_data[256*i +: 256]),
      .ram_b_enable  (ram_b_enable[i]),
      .ram_b_wr_en   (ram_b_wr_en[i]),
      .ram_b_addr    (ram_b_addr[6*i +: 6]),
      .ram_b_wr_data (ram_b_wr_data[256*i +: 256]),
      .ram_b_rd_data (ram_b_rd_data[256*i +: 256])
    );
  end

  // BUFFERS
  ewu_ram_64x256 u_ram_a0 (
    .clk     (clk),
    .enable  (ram_a_enable[0]),
    .wr_en   (ram_a_wr_en[0]),
    .addr    (ram_a_addr[6*0 +: 6]),
    .wr_data (ram_a_wr_data[256*0 +: 256]),
    .rd_data (ram_a_rd_data[256*0 +: 256])
  );

  ewu_ram_64x256 u_ram_a1 (
    .clk     (clk),
    .enable  (ram_a_enable[1]),
    .wr_en   (ram_a_wr_en[1]),
    .addr    (ram_a_addr[6*1 +: 6]),
    .wr_data (ram_a_wr_data[256*1 +: 256]),
    .rd_data (ram_a_rd_data[256*1 +: 256])
  );

  ewu_ram_64x256 u_ram_a2 (
    .clk     (clk),
    .enable  (ram_a_enable[2]),
    .wr_en   (ram_a_wr_en[2]),
    .addr    (ram_a_addr[6*2 +: 6]),
    .wr_data (ram_a_wr_data[256*2 +: 256]),
    .rd_data (ram_a_rd_data[256*2 +: 256])
  );

  ewu_ram_64x256 u_ram_a3 (
    .clk     (clk),
    .enable  (ram_a_enable[3]),
    .wr_en   (ram_a_wr_en[3]),
    .addr    (ram_a_addr[6*3 +: 6]),
    .wr_data (ram_a_wr_data[256*3 +: 256]),
    .rd_data (ram_a_rd_data[256*3 +: 256])
  );

  ewu_ram_64x256 u_ram_b0 (
    .clk     (clk),
    .enable  (ram_b_enable[0]),
    .wr_en   (ram_b_wr_en[0]),
    .addr    (ram_b_addr[6*0 +: 6]),
    .wr_data (ram_b_wr_data[256*0 +: 256]),
    .rd_data (ram_b_rd_data[256*0 +: 256])
  );

  ewu_ram_64x256 u_ram_b1 (
    .clk     (clk),
    .enable  (ram_b_enable[1]),
    .wr_en   (ram_b_wr_en[1]),
    .addr    (ram_b_addr[6*1 +: 6]),
    .wr_data (ram_b_wr_data[256*1 +: 256]),
    .rd_data (ram_b_rd_data[256*1 +: 256])
  );

  ewu_ram_64x256 u_ram_b2 (
    .clk     (clk),
    .enable  (ram_b_enable[2]),
    .wr_en   (ram_b_wr_en[2]),
    .addr    (ram_b_addr[6*2 +: 6]),
    .wr_data (ram_b_wr_data[256*2 +: 256]),
    .rd_data (ram_b_rd_data[256*2 +: 256])
  );

  ewu_ram_64x256 u_ram_b3 (
    .clk     (clk),
    .enable  (ram_b_enable[3]),
    .wr_en   (ram_b_wr_en[3]),
    .addr    (ram_b_addr[6*3 +: 6]),
    .wr_data (ram_b_wr_data[256*3 +: 256]),
    .rd_data (ram_b_rd_data[256*3 +: 256])
  );

  // DISPATCH
  ewu_collector_dispatch u_dispatch (
    .clk         (clk),
    .rst_n       (rst_q_n),
    .band_valid  (band_valid),
    .band_count  (band_count),
    .band_last   (band_last),
    .band_data   (band_data),
    .band_take   (band_take),
    .head_next   (head_next),
    .beat_ready  (beat_ready),
    .beat_valid  (beat_valid),
    .beat_last   (beat_last),
    .beat_count  (beat_count),
    .beat_data   (beat_data)
  );

  // EAST OUTPUT
  ewu_collector_east u_east (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_last  (beat_last),
    .beat_count (beat_count),
    .beat_data  (beat_data),
    .beat_ready (beat_ready),
    .east_valid (east_valid),
    .east_ready (east_ready),
    .east_last  (east_last),
    .east_count (east_count),
    .east_data  (east_data)
  );

  // SCAN
  // Chains are stitched after placement; the outputs stay low until then.
  assign scan_out = 2'b00;

endmodule
