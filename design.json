{
  "top": "ewu",
  "files": [
    "rtl/ewu_pkg.sv",
    "rtl/common/ewu_clock_gate.sv",
    "rtl/common/ewu_ram_64x256.sv",
    "rtl/common/ewu_reset_sync.sv",
    "rtl/common/ewu_rf_128x64.sv",
    "rtl/common/ewu_sync.sv",
    "rtl/lane/ewu_buf_head.sv",
    "rtl/lane/ewu_compactor.sv",
    "rtl/lane/ewu_fiber_buffer.sv",
    "rtl/lane/ewu_fp_add.sv",
    "rtl/lane/ewu_fp_csa_level.sv",
    "rtl/lane/ewu_fp_lzc.sv",
    "rtl/lane/ewu_fp_minmax.sv",
    "rtl/lane/ewu_fp_minmax_select.sv",
    "rtl/lane/ewu_fp_mul.sv",
    "rtl/lane/ewu_fp_round.sv",
    "rtl/lane/ewu_int_alu.sv",
    "rtl/lane/ewu_lane.sv",
    "rtl/lane/ewu_lane_input.sv",
    "rtl/lane/ewu_lane_output.sv",
    "rtl/lane/ewu_mask_buffer.sv",
    "rtl/lane/ewu_merge.sv",
    "rtl/lane/ewu_op_unit.sv",
    "rtl/collector/ewu_collector.sv",
    "rtl/collector/ewu_collector_band.sv",
    "rtl/collector/ewu_collector_bank.sv",
    "rtl/collector/ewu_collector_dispatch.sv",
    "rtl/collector/ewu_collector_east.sv",
    "rtl/top/ewu.sv",
    "rtl/top/ewu_config_crossing.sv",
    "rtl/top/ewu_ingress.sv",
    "rtl/top/ewu_reset_control.sv",
    "rtl/top/ewu_ring.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ewu_tb",
    "files": [
      "tb/ewu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=drop +seed=3",
      "+test=backpressure +seed=4",
      "+test=operators +seed=5",
      "+test=ring +seed=6",
      "+test=reset +seed=7",
      "+test=cases +seed=8",
      "+test=random +seed=9",
      "+test=reset +seed=10 +verilator+rand+reset+2",
      "+test=ring +seed=11 +verilator+rand+reset+2",
      "+test=test_mode +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ewu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "ewu_lane",
    "ewu_collector"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ewu_func.sdc",
      "constraints/ewu_flow.sdc"
    ]
  },
  "goal": {
    "figure": "operand_rate_at_window_4",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
