# Port budgets of the collector, written by scripts/port_budgets.py (make budgets) from the flat
# timing and the partition's own slack of the frozen build, on constraints/ewu_collector_shift.sdc.
# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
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
set_input_delay {*}$core -max 6000 $half_beats
set_input_delay {*}$core -min 0 $half_beats
set_output_delay {*}$core -max 6000 [get_ports {in_credit[*] in_hold[*]}]
set_output_delay {*}$core -min 0 [get_ports {in_credit[*] in_hold[*]}]

# EAST BEATS TO THE TOP
set east_outputs [get_ports {east_valid east_last east_count[*] east_data[*]}]
set_output_delay {*}$core -max 6000 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs
set_output_delay {*}$core -min -40 [get_ports {east_data[153] east_data[156] east_data[173] east_data[385]}]
set_output_delay {*}$core -min -35 [get_ports {east_data[94] east_data[179] east_data[187] east_data[510]}]
set_output_delay {*}$core -min -30 [get_ports {east_data[98] east_valid}]
set_output_delay {*}$core -min -20 [get_ports {east_count[0] east_data[7] east_data[87] east_data[132] east_data[157] east_data[176] east_data[192] east_data[194] east_data[201] east_data[203] east_data[206] east_data[207] east_data[208] east_data[210] east_data[211] east_data[213] east_data[214] east_data[215] east_data[219] east_data[228] east_data[232] east_data[235] east_data[237] east_data[245] east_data[251] east_data[252] east_data[324] east_data[334] east_data[340] east_data[355] east_data[365] east_data[381] east_data[398] east_data[407] east_data[409] east_data[413] east_data[420] east_data[429] east_data[432] east_data[435] east_data[436] east_data[441] east_data[443] east_data[445] east_data[455] east_data[456] east_data[458] east_data[462] east_data[463] east_data[466] east_data[473] east_data[475] east_data[478] east_data[480] east_data[481] east_data[486] east_data[488] east_data[491] east_data[492] east_data[496] east_data[499] east_data[501] east_data[506] east_data[508] east_data[511]}]
set_output_delay {*}$core -min -15 [get_ports {east_data[127] east_data[152] east_data[160] east_data[353]}]
set_input_delay {*}$core -max 6000 [get_ports east_ready]
set_input_delay {*}$core -min 0 [get_ports east_ready]

# TEST INTERFACE
set_input_delay {*}$core -max 6000 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 6000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
