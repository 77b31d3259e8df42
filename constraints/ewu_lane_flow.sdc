# SCAN INPUTS
# The top's scan inputs reach a lane up to 38 ps before the lane's mean clock arrival (port budget
# runs of release 1.2: the lanes' registers run 22 to 30 ps behind the top's, and the top's path to
# the pin is a port buffer), so the lane's flow repairs hold at its scan inputs against 45 ps early.
# The collector's scan inputs arrive 48 ps after its mean and keep the partition's constraints.
set_input_delay {*}[at_mean_arrival clk] -min -45 [get_ports {scan_in[*]}]

# HOLD AND CREDIT FROM THE COLLECTOR
# out_hold and out_credit come from the collector and reach a lane up to 12 ps before the lane's
# mean clock arrival, where the lane allowed 10.5 ps (port budget run of release 1.2 trial S2), so
# the lane's flow repairs hold at them against 20 ps early.
set_input_delay {*}[at_mean_arrival clk] -min -20 [get_ports {out_hold out_credit}]
