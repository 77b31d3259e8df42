# TEST PINS
# Both sign-off modes hold test_mode by case analysis, so its only live paths are the ones that the
# flow opens by leaving it free. Both arms of each reset bypass stay timed from the reset pins.
set_false_path -from [get_ports test_mode]

# scan_en changes only in the shift mode, whose clocks run at 10 ns, and sign-off holds it at 0 by
# case analysis in the functional mode. The flow leaves it free so that shift paths get hold repair,
# so its setup is given the shift period: 11 core cycles (10.47 ns), with hold kept at the launch edge.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]

# Left free in the flow, the paths of scan_en into the ring domain would be timed against core edges
# that come within 8 ps of a ring edge.
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]

# EAST OUTPUTS
# Flat timing measures the top's outputs from the mean clock arrival of all the registers, the
# partitions' included, which lay 18.9 to 19.6 ps after the top's own in every east output's hold
# path (release 1.2 trial W3, shift mode, FF); and the shift mode loads the east outputs with 4 fF
# against the functional 8 fF. The flow therefore repairs hold at the east outputs on the lighter
# load and against 15 ps early, so that with the repair's 6 ps margin flat shift timing keeps
# about 1.5 ps there. Setup keeps the functional load.
set east_outputs [get_ports {east_valid east_last east_count[*] east_data[*]}]
set_load -min 4 $east_outputs
set_output_delay {*}[at_mean_arrival clk] -min -15 $east_outputs
