# Port budgets of the lane, written by scripts/port_budgets.py (make budgets) from the flat
# timing and the partition's own slack of the frozen build, on constraints/ewu_lane_shift.sdc.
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT DELAYS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# WRITE BUS FROM THE INGRESS
set write_bus [get_ports {rst_n in_u_* in_v_* in_m_*}]
set_input_delay {*}$core -max 6000 $write_bus
set_input_delay {*}$core -min -10 $write_bus

# CREDITS TO THE INGRESS
set credits [get_ports {u_credit[*] v_credit[*] m_credit[*] u_row_credit v_row_credit m_row_credit}]
set_output_delay {*}$core -max 6000 $credits
set_output_delay {*}$core -min 0 $credits

# HALF-BEATS TO THE COLLECTOR
set half_beats [get_ports {out_valid out_count[*] out_last out_data[*]}]
set_output_delay {*}$core -max 6000 $half_beats
set_output_delay {*}$core -min 0 $half_beats
set_input_delay {*}$core -max 6000 [get_ports {out_credit out_hold}]
set_input_delay {*}$core -min -20 [get_ports {out_credit out_hold}]

# TEST INTERFACE
set_input_delay {*}$core -max 6000 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min -50 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 6000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
