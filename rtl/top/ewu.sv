// Masked sparse element-wise multiply unit: ingress, ring, resets, four lanes and the collector.
module ewu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         west_u_valid,
  input  logic         west_u_last,
  output logic         west_u_ready,
  input  logic [3:0]   west_u_count,
  input  logic [511:0] west_u_data,
  input  logic         west_v_valid,
  input  logic         west_v_last,
  output logic         west_v_ready,
  input  logic [3:0]   west_v_count,
  input  logic [511:0] west_v_data,
  input  logic         west_m_valid,
  input  logic         west_m_last,
  output logic         west_m_ready,
  input  logic [3:0]   west_m_count,
  input  logic [255:0] west_m_data,
  output logic         east_valid,
  output logic         east_last,
  input  logic         east_ready,
  output logic [3:0]   east_count,
  output logic [511:0] east_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // RESETS
  logic       port_rst_n;
  logic       core_rst_n;
  logic [3:0] lane_rst_n;
  logic       collector_rst_n;
  logic       ring_logic_rst_n;

  ewu_reset_control u_reset_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .port_rst_n       (port_rst_n),
    .core_rst_n       (core_rst_n),
    .lane_rst_n       (lane_rst_n),
    .collector_rst_n  (collector_rst_n),
    .ring_logic_rst_n (ring_logic_rst_n)
  );

  // RING AND CONFIGURATION
  logic [3:0] ring_op;
  logic       ring_mask_mode;
  logic       config_valid;
  logic [3:0] config_op;
  logic       config_mask_mode;

  ewu_ring u_ring (
    .ring_clk         (ring_clk),
    .rst_n            (ring_logic_rst_n),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .config_op        (ring_op),
    .config_mask_mode (ring_mask_mode)
  );

  ewu_config_crossing u_config_crossing (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_op          (ring_op),
    .ring_mask_mode   (ring_mask_mode),
    .config_valid     (config_valid),
    .config_op        (config_op),
    .config_mask_mode (config_mask_mode)
  );

  // LANE CREDITS
  logic [11:0] u_credit;                 // lane i in bits 3i+2..3i
  logic [11:0] v_credit;
  logic [11:0] m_credit;
  logic [3:0]  u_row_credit;             // lane i in bit i
  logic [3:0]  v_row_credit;
  logic [3:0]  m_row_credit;

  // WRITE BUSES
  logic [3:0]   u_wr_valid;
  logic [2:0]   u_wr_count;
  logic         u_wr_last;
  logic [255:0] u_wr_data;
  logic [3:0]   u_wr_op;
  logic         u_wr_mask_mode;
  logic [3:0]   v_wr_valid;
  logic [2:0]   v_wr_count;
  logic         v_wr_last;
  logic [255:0] v_wr_data;
  logic [3:0]   m_wr_valid;
  logic [2:0]   m_wr_count;
  logic         m_wr_last;
  logic [127:0] m_wr_data;

  // INGRESS
  ewu_ingress #(
    .ENTRY_BITS  (64),
    .BIND_CONFIG (1'b1)
  ) u_ingress_u (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (port_rst_n),
    .scan_en          (scan_en),
    .west_valid       (west_u_valid),
    .west_last        (west_u_last),
    .west_ready       (west_u_ready),
    .west_count       (west_u_count),
    .west_data        (west_u_data),
    .config_valid     (config_valid),
    .config_op        (config_op),
    .config_mask_mode (config_mask_mode),
    .lane_credit      (u_credit),
    .lane_row_credit  (u_row_credit),
    .wr_valid         (u_wr_valid),
    .wr_count         (u_wr_count),
    .wr_last          (u_wr_last),
    .wr_data          (u_wr_data),
    .wr_op            (u_wr_op),
    .wr_mask_mode     (u_wr_mask_mode)
  );

  // The v and m streams carry no configuration, so their configuration outputs stay open.
  ewu_ingress #(
    .ENTRY_BITS  (64),
    .BIND_CONFIG (1'b0)
  ) u_ingress_v (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (port_rst_n),
    .scan_en          (scan_en),
    .west_valid       (west_v_valid),
    .west_last        (west_v_last),
    .west_ready       (west_v_ready),
    .west_count       (west_v_count),
    .west_data        (west_v_data),
    .config_valid     (config_valid),
    .config_op        (4'd0),
    .config_mask_mode (1'b0),
    .lane_credit      (v_credit),
    .lane_row_credit  (v_row_credit),
    .wr_valid         (v_wr_valid),
    .wr_count         (v_wr_count),
    .wr_last          (v_wr_last),
    .wr_data          (v_wr_data),
    .wr_op            (),
    .wr_mask_mode     ()
  );

  ewu_ingress #(
    .ENTRY_BITS  (32),
    .BIND_CONFIG (1'b0)
  ) u_ingress_m (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (port_rst_n),
    .scan_en          (scan_en),
    .west_valid       (west_m_valid),
    .west_last        (west_m_last),
    .west_ready       (west_m_ready),
    .west_count       (west_m_count),
    .west_data        (west_m_data),
    .config_valid     (config_valid),
    .config_op        (4'd0),
    .config_mask_mode (1'b0),
    .lane_credit      (m_credit),
    .lane_row_credit  (m_row_credit),
    .wr_valid         (m_wr_valid),
    .wr_count         (m_wr_count),
    .wr_last          (m_wr_last),
    .wr_data          (m_wr_data),
    .wr_op            (),
    .wr_mask_mode     ()
  );

  // LANES
  logic [3:0]    lane_out_valid;
  logic [11:0]   lane_out_count;
  logic [3:0]    lane_out_last;
  logic [1023:0] lane_out_data;
  logic [3:0]    lane_out_credit;
  logic [3:0]    lane_out_hold;

  ewu_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n[0]),
    .in_u_valid     (u_wr_valid[0]),
    .in_u_count     (u_wr_count),
    .in_u_last      (u_wr_last),
    .in_u_data      (u_wr_data),
    .in_u_op        (u_wr_op),
    .in_u_mask_mode (u_wr_mask_mode),
    .in_v_valid     (v_wr_valid[0]),
    .in_v_count     (v_wr_count),
    .in_v_last      (v_wr_last),
    .in_v_data      (v_wr_data),
    .in_m_valid     (m_wr_valid[0]),
    .in_m_count     (m_wr_count),
    .in_m_last      (m_wr_last),
    .in_m_data      (m_wr_data),
    .u_credit       (u_credit[2:0]),
    .v_credit       (v_credit[2:0]),
    .m_credit       (m_credit[2:0]),
    .u_row_credit   (u_row_credit[0]),
    .v_row_credit   (v_row_credit[0]),
    .m_row_credit   (m_row_credit[0]),
    .out_valid      (lane_out_valid[0]),
    .out_count      (lane_out_count[2:0]),
    .out_last       (lane_out_last[0]),
    .out_data       (lane_out_data[255:0]),
    .out_credit     (lane_out_credit[0]),
    .out_hold       (lane_out_hold[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  ewu_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n[1]),
    .in_u_valid     (u_wr_valid[1]),
    .in_u_count     (u_wr_count),
    .in_u_last      (u_wr_last),
    .in_u_data      (u_wr_data),
    .in_u_op        (u_wr_op),
    .in_u_mask_mode (u_wr_mask_mode),
    .in_v_valid     (v_wr_valid[1]),
    .in_v_count     (v_wr_count),
    .in_v_last      (v_wr_last),
    .in_v_data      (v_wr_data),
    .in_m_valid     (m_wr_valid[1]),
    .in_m_count     (m_wr_count),
    .in_m_last      (m_wr_last),
    .in_m_data      (m_wr_data),
    .u_credit       (u_credit[5:3]),
    .v_credit       (v_credit[5:3]),
    .m_credit       (m_credit[5:3]),
    .u_row_credit   (u_row_credit[1]),
    .v_row_credit   (v_row_credit[1]),
    .m_row_credit   (m_row_credit[1]),
    .out_valid      (lane_out_valid[1]),
    .out_count      (lane_out_count[5:3]),
    .out_last       (lane_out_last[1]),
    .out_data       (lane_out_data[511:256]),
    .out_credit     (lane_out_credit[1]),
    .out_hold       (lane_out_hold[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  ewu_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n[2]),
    .in_u_valid     (u_wr_valid[2]),
    .in_u_count     (u_wr_count),
    .in_u_last      (u_wr_last),
    .in_u_data      (u_wr_data),
    .in_u_op        (u_wr_op),
    .in_u_mask_mode (u_wr_mask_mode),
    .in_v_valid     (v_wr_valid[2]),
    .in_v_count     (v_wr_count),
    .in_v_last      (v_wr_last),
    .in_v_data      (v_wr_data),
    .in_m_valid     (m_wr_valid[2]),
    .in_m_count     (m_wr_count),
    .in_m_last      (m_wr_last),
    .in_m_data      (m_wr_data),
    .u_credit       (u_credit[8:6]),
    .v_credit       (v_credit[8:6]),
    .m_credit       (m_credit[8:6]),
    .u_row_credit   (u_row_credit[2]),
    .v_row_credit   (v_row_credit[2]),
    .m_row_credit   (m_row_credit[2]),
    .out_valid      (lane_out_valid[2]),
    .out_count      (lane_out_count[8:6]),
    .out_last       (lane_out_last[2]),
    .out_data       (lane_out_data[767:512]),
    .out_credit     (lane_out_credit[2]),
    .out_hold       (lane_out_hold[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  ewu_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n[3]),
    .in_u_valid     (u_wr_valid[3]),
    .in_u_count     (u_wr_count),
    .in_u_last      (u_wr_last),
    .in_u_data      (u_wr_data),
    .in_u_op        (u_wr_op),
    .in_u_mask_mode (u_wr_mask_mode),
    .in_v_valid     (v_wr_valid[3]),
    .in_v_count     (v_wr_count),
    .in_v_last      (v_wr_last),
    .in_v_data      (v_wr_data),
    .in_m_valid     (m_wr_valid[3]),
    .in_m_count     (m_wr_count),
    .in_m_last      (m_wr_last),
    .in_m_data      (m_wr_data),
    .u_credit       (u_credit[11:9]),
    .v_credit       (v_credit[11:9]),
    .m_credit       (m_credit[11:9]),
    .u_row_credit   (u_row_credit[3]),
    .v_row_credit   (v_row_credit[3]),
    .m_row_credit   (m_row_credit[3]),
    .out_valid      (lane_out_valid[3]),
    .out_count      (lane_out_count[11:9]),
    .out_last       (lane_out_last[3]),
    .out_data       (lane_out_data[1023:768]),
    .out_credit     (lane_out_credit[3]),
    .out_hold       (lane_out_hold[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // COLLECTOR
  logic collector_east_valid;
  logic collector_east_ready;

  // East handshake signals fall with the reset pin, so no beat leaves or is taken while the collector is in reset.
  assign east_valid = collector_east_valid && port_rst_n;
  assign collector_east_ready = east_ready && port_rst_n;

  ewu_collector u_collector (
    .clk        (clk),
    .rst_n      (collector_rst_n),
    .in_valid   (lane_out_valid),
    .in_count   (lane_out_count),
    .in_last    (lane_out_last),
    .in_data    (lane_out_data),
    .in_credit  (lane_out_credit),
    .in_hold    (lane_out_hold),
    .east_valid (collector_east_valid),
    .east_ready (collector_east_ready),
    .east_last  (east_last),
    .east_count (east_count),
    .east_data  (east_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[17:16]),
    .scan_out   (scan_out[17:16])
  );

  // TOP SCAN CHAINS
  // Chains 18 and 19 (clk) and 20 (ring_clk) are stitched after synthesis.
  assign scan_out[20:18] = 3'b000;

endmodule
