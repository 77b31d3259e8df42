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
  logic core_sync_n;
  logic core_hold_n;
  logic core_stage_n;
  logic core_logic_n;
  logic [3:0] lane_q_n;
  logic collector_q_n;

  ewu_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_n)
  );

  // Only core_hold_n samples the asynchronous assertion. Every later reset flop copies it, so all core
  // registers, the partitions' behind their own input register, enter reset on the same edge.
  always_ff @(posedge clk) begin
    core_hold_n <= core_sync_n;
  end

  // Partition flops
  always_ff @(posedge clk) begin
    lane_q_n <= {4{core_hold_n}};
    collector_q_n <= core_hold_n;
  end

  // Top flops matching the partition input registers
  always_ff @(posedge clk) begin
    core_stage_n <= core_hold_n;
    core_logic_n <= core_stage_n;
  end

  assign port_rst_n = core_sync_n;
  assign core_rst_n = core_logic_n;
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

  // Two flops behind the synchronizer, so that every ring register enters reset on one ring edge
  always_ff @(posedge ring_clk) begin
    ring_hold_n <= ring_sync_n;
    ring_stage_n <= ring_hold_n;
  end

  assign ring_logic_rst_n = ring_stage_n;

endmodule
