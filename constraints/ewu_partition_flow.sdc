# TEST PINS
# Both sign-off modes hold test_mode by case analysis, so its only live paths are the ones that the
# flow opens by leaving it free.
set_false_path -from [get_ports test_mode]

# scan_en changes only in the shift mode, whose clock runs at 10 ns, and sign-off holds it at 0 by
# case analysis in the functional mode. The flow leaves it free so that shift paths get hold repair,
# so its setup is given the shift period: 11 core cycles (10.47 ns), with hold kept at the launch edge.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]

