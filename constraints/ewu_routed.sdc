# CORE OUTPUTS
# Flat timing reads the core outputs' hold slack lower than the top's own timing, by the same amount
# at every port of a group: the port delays count from the mean clock arrival, and flat timing's
# mean takes in the partitions' registers, which the tree clocks later than the top's own. The gap
# follows the top's tree. Measured at FF on release 1.4's layouts (flow/port_offsets.tcl against
# flat timing's ports.rpt, both modes): 21.3 to 21.7 ps at the east outputs and 30.5 to 33.7 ps at
# the west readies. (The first top on the new floor plan, built on other partition views, read 9.6
# and 22.8 to 28.3 ps; release 1.2's layouts 24.8 to 25.3 and 39.5 ps, with pads of 22 and 36 ps.)
# The routed repair overshoots its 8 ps margin at the east outputs, since its hold cells come in
# steps, so the east pad is set from two trials on the same top: against 6 ps early, flat shift
# timing kept +0.75 ps at the east outputs and the top's worst setup path +85.9 ps; against 18 ps,
# +16.65 and +65.9 ps (with 22 ps, the repair had put a hold buffer in east_valid's port buffer).
# The pad of 10 ps aims at about +6 ps in flat timing. At the west readies the pad does not bind:
# against 25 and 30 ps early, flat timing kept 18.5 to 22.9 ps there, so 30 ps stands, about 3.5 ps
# below the largest gap.
set_output_delay {*}[at_mean_arrival clk] -min -10 [get_ports {east_valid east_last east_count[*] east_data[*]}]
set_output_delay {*}[at_mean_arrival clk] -min -30 [get_ports {west_*_ready}]
