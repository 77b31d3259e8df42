# CORE OUTPUTS
# In the layouts of release 1.2 flat timing read the core outputs' hold slack lower than the top's
# own timing: by 24.8 to 25.3 ps at the east outputs (trial S9, shift mode, FF) and by 39.5 ps at
# west_m_ready (trial S12), whose flat reference is a lane register behind a clock gate and shares
# less of the tree with the launch. That is more than the flow constraints allow for, so the routed
# repair pads the east outputs against 22 ps early and the west readies against 36 ps, and with
# its 6 ps margin flat timing keeps about 2.5 ps at both.
set_output_delay {*}[at_mean_arrival clk] -min -22 [get_ports {east_valid east_last east_count[*] east_data[*]}]
set_output_delay {*}[at_mean_arrival clk] -min -36 [get_ports {west_*_ready}]
