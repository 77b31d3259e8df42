# TEST PINS
# Both sign-off modes hold test_mode by case analysis, so its only live paths are the ones that the
# flow opens by leaving it free. Both arms of each reset bypass stay timed from the reset pins.
set_false_path -from [get_ports test_mode]
# scan_en is static within each mode. Left free in the flow, its paths into the ring domain would be
# timed against core edges that come within 8 ps of a ring edge.
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
