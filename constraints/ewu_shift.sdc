# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT DELAYS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# CORE CLOCK PORTS
set core_outputs [get_ports {west_*_ready east_valid east_last east_count[*] east_data[*]}]
set core_inputs [get_ports {west_*_valid west_*_last west_*_count[*] west_*_data[*] east_ready scan_en test_mode}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RING CLOCK PORTS
set_input_delay {*}$ring -max 3000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 3000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*]}]

# SCAN CHAINS
# Chain 20 shifts on ring_clk, every other chain on clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 3000 [get_ports {scan_in[20]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring -max 3000 [get_ports {scan_out[20]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[20]}]

# RESETS
# In test mode the synchronizers are bypassed, so the tester drives each reset as data of its own
# clock, and rst_n is the only input of core_hold_n. It is launched at the clock edge; without an
# arrival clocked there the timer's constraint check lists core_hold_n as unconstrained, since a
# path delay alone does not count for it. The bound keeps the assertion within six tenths of the
# shift period. It also bounds the paths from rst_n through the reset gating of the west readies,
# whose outputs keep three tenths of the period outside.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 6000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Release is retimed by the synchronizers, or in test mode held over whole shift cycles by the tester.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSING
# The configuration bits still cross from ring_clk into clk through their synchronizers while the
# clocks shift together. The bound is the one of the functional mode.
set_max_delay 476 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The synchronizers resolve the capture, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
