name,figure,value
ewu,bench_backlog_latency_cycles,47
ewu,bench_latency_cycles,17
ewu,bench_merge_window,4
ewu,bench_operand_rate,3.312
ewu,cell_area_um2,2481.85
ewu,core_area_um2,139793
ewu,die_area_um2,143110
ewu,die_aspect,1.5
ewu,excepted_endpoints,318
ewu,exceptions,13
ewu,hold_slack_ns,0.00181
ewu,max_delays_ns,12.428
ewu,operand_rate_at_window_4,3.312
ewu,period_ns,0.952
ewu,power_mw,465.674
ewu,setup_slack_ns,0.090646
ewu,synth_cells,8806
ewu,timed_endpoints,22815
ewu,wire_length_um,284161
ewu_collector,bench_backlog_latency_cycles,47
ewu_collector,bench_latency_cycles,17
ewu_collector,bench_merge_window,4
ewu_collector,bench_operand_rate,3.312
ewu_collector,cell_area_um2,7213.22
ewu_collector,core_area_um2,31956.8
ewu_collector,die_area_um2,33641.5
ewu_collector,excepted_endpoints,0
ewu_collector,exceptions,4
ewu_collector,hold_slack_ns,0.006564
ewu_collector,period_ns,0.952
ewu_collector,power_mw,71.0816
ewu_collector,setup_slack_ns,0.034582
ewu_collector,synth_cells,34503
ewu_collector,timed_endpoints,55312
ewu_collector,wire_length_um,567110
ewu_eco,bench_backlog_latency_cycles,47
ewu_eco,bench_latency_cycles,17
ewu_eco,bench_merge_window,4
ewu_eco,bench_operand_rate,3.312
ewu_eco,cell_area_um2,2481.85
ewu_eco,core_area_um2,139793
ewu_eco,die_area_um2,143110
ewu_eco,die_aspect,1.5
ewu_eco,excepted_endpoints,318
ewu_eco,exceptions,13
ewu_eco,hold_slack_ns,0.00181
ewu_eco,max_delays_ns,12.428
ewu_eco,operand_rate_at_window_4,3.312
ewu_eco,period_ns,0.952
ewu_eco,power_mw,465.675
ewu_eco,setup_slack_ns,0.090646
ewu_eco,synth_cells,8806
ewu_eco,timed_endpoints,22815
ewu_eco,wire_length_um,284161
ewu_lane,bench_backlog_latency_cycles,47
ewu_lane,bench_latency_cycles,17
ewu_lane,bench_merge_window,4
ewu_lane,bench_operand_rate,3.312
ewu_lane,cell_area_um2,7473.93
ewu_lane,core_area_um2,16374.4
ewu_lane,die_area_um2,17866.9
ewu_lane,excepted_endpoints,0
ewu_lane,exceptions,4
ewu_lane,hold_slack_ns,0.000821
ewu_lane,period_ns,0.952
ewu_lane,power_mw,96.2332
ewu_lane,setup_slack_ns,0.033053
ewu_lane,synth_cells,44057
ewu_lane,timed_endpoints,33824
ewu_lane,wire_length_um,474720
ewu_lane_eco,bench_backlog_latency_cycles,47
ewu_lane_eco,bench_latency_cycles,17
ewu_lane_eco,bench_merge_window,4
ewu_lane_eco,bench_operand_rate,3.312
ewu_lane_eco,cell_area_um2,7475.79
ewu_lane_eco,core_area_um2,16374.4
ewu_lane_eco,die_area_um2,17866.9
ewu_lane_eco,excepted_endpoints,0
ewu_lane_eco,exceptions,4
ewu_lane_eco,hold_slack_ns,0.000821
ewu_lane_eco,period_ns,0.952
ewu_lane_eco,power_mw,96.2333
ewu_lane_eco,setup_slack_ns,0.033053
ewu_lane_eco,synth_cells,43971
ewu_lane_eco,timed_endpoints,33824
ewu_lane_eco,wire_length_um,474774
