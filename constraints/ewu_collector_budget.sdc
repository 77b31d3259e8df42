# Port budgets of the collector, written by scripts/port_budgets.py (make budgets) from the flat
# timing and the partition's own slack of the frozen build, on constraints/ewu_collector_func.sdc.
# CLOCKS
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macro has a typical view alone, so it takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT DELAYS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# HALF-BEATS FROM THE LANES
set half_beats [get_ports {rst_n in_valid[*] in_count[*] in_last[*] in_data[*]}]
set_input_delay {*}$core -max 571 $half_beats
set_input_delay {*}$core -min 0 $half_beats
set_output_delay {*}$core -max 571 [get_ports {in_credit[*] in_hold[*]}]
set_output_delay {*}$core -min 0 [get_ports {in_credit[*] in_hold[*]}]

# EAST BEATS TO THE TOP
set east_outputs [get_ports {east_valid east_last east_count[*] east_data[*]}]
set_output_delay {*}$core -max 571 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs
set_output_delay {*}$core -min -40 [get_ports {east_data[229] east_data[237]}]
set_output_delay {*}$core -min -35 [get_ports {east_data[165] east_data[180] east_data[189] east_data[218] east_data[253]}]
set_output_delay {*}$core -min -30 [get_ports {east_data[98]}]
set_output_delay {*}$core -min -25 [get_ports {east_data[9] east_data[228] east_data[230]}]
set_output_delay {*}$core -min -20 [get_ports {east_data[100] east_data[170] east_data[211] east_data[456] east_data[461] east_data[465] east_data[489]}]
set_output_delay {*}$core -min -15 [get_ports {east_count[3] east_data[210] east_data[212] east_data[225] east_data[232] east_data[235] east_data[248] east_data[250] east_data[413] east_data[463] east_data[476] east_data[482] east_last}]
set_input_delay {*}$core -max 571 [get_ports east_ready]
set_input_delay {*}$core -min 0 [get_ports east_ready]

# TEST INTERFACE
set_input_delay {*}$core -max 710 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 655 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
