# HALF-BEATS FROM THE LANES
# The budgets count a port from the collector's mean clock arrival, and these constraints from the
# reference register's late arrival. Repaired against 0, the half-beat inputs still needed 1.05 ps
# after the mean (port budget run of release 1.2 trial S5), where a budget's minimum delay may not
# lie above 0, so the routed repair pads them against 10 ps early. Only the routed repair and the
# final stage read this file, since hold is repaired on the routed database alone.
set_input_delay {*}[at_mean_arrival clk] -min -10 [get_ports {rst_n in_valid[*] in_count[*] in_last[*] in_data[*]}]

# SCAN INPUTS
# Each chain's first flop lies far from its scan input behind a small buffer, and the collector's
# budget there lies at the middle of the window between the top's latest arrival and the
# collector's own (release 1.2 trial S14: 685 ps in a window of 670.9 to 701.0 ps, and +25.0 ps of
# setup at sign-off), so the routed repair takes the scan inputs as 715 ps late, which it meets
# only by a faster path, and the window widens.
set_input_delay {*}[at_mean_arrival clk] -max 715 [get_ports {scan_in[*]}]
