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
set_output_delay {*}$core -min -45 [get_ports {east_data[229]}]
set_output_delay {*}$core -min -40 [get_ports {east_data[165] east_data[180] east_data[189] east_data[218] east_data[237] east_data[253]}]
set_output_delay {*}$core -min -35 [get_ports {east_data[98]}]
set_output_delay {*}$core -min -30 [get_ports {east_data[9] east_data[230]}]
set_output_delay {*}$core -min -25 [get_ports {east_data[100] east_data[170] east_data[211] east_data[225] east_data[228] east_data[456] east_data[461] east_data[465] east_data[489] east_last}]
set_output_delay {*}$core -min -20 [get_ports {east_count[3] east_data[8] east_data[71] east_data[138] east_data[142] east_data[150] east_data[151] east_data[152] east_data[156] east_data[157] east_data[168] east_data[184] east_data[192] east_data[194] east_data[199] east_data[200] east_data[201] east_data[202] east_data[203] east_data[206] east_data[207] east_data[210] east_data[212] east_data[213] east_data[217] east_data[220] east_data[222] east_data[223] east_data[224] east_data[232] east_data[235] east_data[236] east_data[238] east_data[244] east_data[246] east_data[248] east_data[250] east_data[285] east_data[360] east_data[385] east_data[388] east_data[392] east_data[394] east_data[396] east_data[402] east_data[403] east_data[408] east_data[409] east_data[412] east_data[413] east_data[417] east_data[420] east_data[424] east_data[426] east_data[429] east_data[432] east_data[436] east_data[440] east_data[441] east_data[455] east_data[457] east_data[463] east_data[464] east_data[466] east_data[469] east_data[474] east_data[475] east_data[476] east_data[481] east_data[482] east_data[484] east_data[486] east_data[487]}]
set_output_delay {*}$core -min -15 [get_ports {east_count[0] east_count[1] east_count[2] east_data[12] east_data[15] east_data[21] east_data[22] east_data[43] east_data[44] east_data[45] east_data[49] east_data[60] east_data[62] east_data[63] east_data[69] east_data[72] east_data[75] east_data[84] east_data[87] east_data[88] east_data[90] east_data[92] east_data[97] east_data[102] east_data[103] east_data[104] east_data[106] east_data[107] east_data[109] east_data[113] east_data[114] east_data[115] east_data[118] east_data[120] east_data[121] east_data[125] east_data[128] east_data[129] east_data[130] east_data[132] east_data[133] east_data[134] east_data[135] east_data[136] east_data[137] east_data[140] east_data[143] east_data[144] east_data[146] east_data[147] east_data[149] east_data[153] east_data[154] east_data[155] east_data[158] east_data[159] east_data[162] east_data[163] east_data[164] east_data[166] east_data[167] east_data[169] east_data[172] east_data[173] east_data[174] east_data[175] east_data[176] east_data[177] east_data[178] east_data[179] east_data[181] east_data[182] east_data[183] east_data[185] east_data[186] east_data[187] east_data[190] east_data[193] east_data[195] east_data[196] east_data[197] east_data[204] east_data[205] east_data[208] east_data[209] east_data[214] east_data[215] east_data[216] east_data[219] east_data[221] east_data[227] east_data[231] east_data[233] east_data[239] east_data[240] east_data[241] east_data[242] east_data[243] east_data[245] east_data[247] east_data[249] east_data[251] east_data[252] east_data[254] east_data[255] east_data[260] east_data[265] east_data[281] east_data[282] east_data[284] east_data[299] east_data[301] east_data[306] east_data[312] east_data[320] east_data[322] east_data[324] east_data[328] east_data[332] east_data[335] east_data[339] east_data[340] east_data[343] east_data[345] east_data[350] east_data[351] east_data[353] east_data[354] east_data[355] east_data[359] east_data[363] east_data[367] east_data[371] east_data[373] east_data[375] east_data[378] east_data[380] east_data[381] east_data[382] east_data[384] east_data[386] east_data[389] east_data[393] east_data[398] east_data[399] east_data[404] east_data[405] east_data[406] east_data[407] east_data[410] east_data[411] east_data[421] east_data[423] east_data[430] east_data[431] east_data[435] east_data[437] east_data[439] east_data[443] east_data[444] east_data[445] east_data[446] east_data[448] east_data[449] east_data[450] east_data[452] east_data[454] east_data[458] east_data[459] east_data[460] east_data[462] east_data[467] east_data[468] east_data[471] east_data[473] east_data[478] east_data[480] east_data[483] east_data[488] east_data[497] east_data[502] east_data[503] east_data[508] east_data[511] east_valid}]
set_output_delay {*}$core -min -10 [get_ports {east_data[77] east_data[82] east_data[89] east_data[364] east_data[500]}]
set_input_delay {*}$core -max 6000 [get_ports east_ready]
set_input_delay {*}$core -min 0 [get_ports east_ready]

# TEST INTERFACE
set_input_delay {*}$core -max 6000 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 6000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
