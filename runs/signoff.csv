name,figure,value
ewu,bench_backlog_latency_cycles,47
ewu,bench_latency_cycles,17
ewu,bench_merge_window,4
ewu,bench_operand_rate,3.312
ewu,cell_area_um2,2497.15
ewu,core_area_um2,139793
ewu,die_area_um2,143110
ewu,die_aspect,1.5
ewu,excepted_endpoints,318
ewu,exceptions,13
ewu,hold_slack_ns,0.005218
ewu,max_delays_ns,12.428
ewu,operand_rate_at_window_4,3.312
ewu,period_ns,0.952
ewu,power_mw,464.471
ewu,setup_slack_ns,0.083355
ewu,synth_cells,8824
ewu,timed_endpoints,22815
ewu,wire_length_um,289896
ewu_collector,bench_backlog_latency_cycles,47
ewu_collector,bench_latency_cycles,17
ewu_collector,bench_merge_window,4
ewu_collector,bench_operand_rate,3.312
ewu_collector,cell_area_um2,7253.3
ewu_collector,core_area_um2,32644
ewu_collector,die_area_um2,34340
ewu_collector,excepted_endpoints,0
ewu_collector,exceptions,4
ewu_collector,hold_slack_ns,0.002412
ewu_collector,period_ns,0.952
ewu_collector,power_mw,71.2426
ewu_collector,setup_slack_ns,0.045284
ewu_collector,synth_cells,34503
ewu_collector,timed_endpoints,55312
ewu_collector,wire_length_um,559251
ewu_eco,bench_backlog_latency_cycles,47
ewu_eco,bench_latency_cycles,17
ewu_eco,bench_merge_window,4
ewu_eco,bench_operand_rate,3.312
ewu_eco,cell_area_um2,2497.15
ewu_eco,core_area_um2,139793
ewu_eco,die_area_um2,143110
ewu_eco,die_aspect,1.5
ewu_eco,excepted_endpoints,318
ewu_eco,exceptions,13
ewu_eco,hold_slack_ns,0.005218
ewu_eco,max_delays_ns,12.428
ewu_eco,operand_rate_at_window_4,3.312
ewu_eco,period_ns,0.952
ewu_eco,power_mw,464.472
ewu_eco,setup_slack_ns,0.083355
ewu_eco,synth_cells,8824
ewu_eco,timed_endpoints,22815
ewu_eco,wire_length_um,289896
ewu_lane,bench_backlog_latency_cycles,47
ewu_lane,bench_latency_cycles,17
ewu_lane,bench_merge_window,4
ewu_lane,bench_operand_rate,3.312
ewu_lane,cell_area_um2,7433.55
ewu_lane,core_area_um2,16773.8
ewu_lane,die_area_um2,18296.2
ewu_lane,excepted_endpoints,0
ewu_lane,exceptions,4
ewu_lane,hold_slack_ns,0.002723
ewu_lane,period_ns,0.952
ewu_lane,power_mw,95.9039
ewu_lane,setup_slack_ns,0.030595
ewu_lane,synth_cells,44057
ewu_lane,timed_endpoints,33824
ewu_lane,wire_length_um,467892
ewu_lane_eco,bench_backlog_latency_cycles,47
ewu_lane_eco,bench_latency_cycles,17
ewu_lane_eco,bench_merge_window,4
ewu_lane_eco,bench_operand_rate,3.312
ewu_lane_eco,cell_area_um2,7435.39
ewu_lane_eco,core_area_um2,16773.8
ewu_lane_eco,die_area_um2,18296.2
ewu_lane_eco,excepted_endpoints,0
ewu_lane_eco,exceptions,4
ewu_lane_eco,hold_slack_ns,0.002724
ewu_lane_eco,period_ns,0.952
ewu_lane_eco,power_mw,95.904
ewu_lane_eco,setup_slack_ns,0.030595
ewu_lane_eco,synth_cells,43971
ewu_lane_eco,timed_endpoints,33824
ewu_lane_eco,wire_length_um,467948
