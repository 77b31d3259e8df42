// Reset synchronizers and the registered resets of both clock domains.
module ewu_reset_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  output logic       port_rst_n,           // core reset asserted asynchronously, for port gating only
  output logic       core_rst_n,           // top core logic
  output logic [3:0] lane_rst_n,           // lane i in bit i, registered again in the lane
  output logic       collector_rst_n,      // registered again in the collector
  output logic       ring_logic_rst_n      // top ring logic
);

  // CORE DOMAIN
  logic       core_sync_n;
  logic       core_hold_n;
  logic       core_stage_n;
  logic [3:0] lane_q_n;
  logic       collector_q_n;

  ewu_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_n)
  );

  // Only core_hold_n samples the asynchronous assertion. The top registers then take the reset on one edge,
  // and the partitions two edges later, on every reset alike.
  always_ff @(posedge clk) begin
    core_hold_n <= core_sync_n;
    core_stage_n <= core_hold_n;
  end

  // Partition flops
  always_ff @(posedge clk) begin
    lane_q_n <= {4{core_stage_n}};
    collector_q_n <= core_stage_n;
  end

  assign port_rst_n = core_sync_n;
  assign core_rst_n = core_stage_n;
  assign lane_rst_n = lane_q_n;
  assign collector_rst_n = collector_q_n;

  // RING DOMAIN
  logic ring_sync_n;
  logic ring_hold_n;
  logic ring_stage_n;

  ewu_reset_sync u_ring_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_sync_n)
  );

  // Only ring_hold_n samples the asynchronous assertion, so every ring register takes the reset on one edge
  always_ff @(posedge ring_clk) begin
    ring_hold_n <= ring_sync_n;
    ring_stage_n <= ring_hold_n;
  end

  assign ring_logic_rst_n = ring_stage_n;

endmodule
