set timing_corners {slow fast}
source flow/setup.tcl
read_db $build/droute.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set top_layer [dict get {lane M6 collector M6 top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set block [ord::get_db_block]

# REPAIR ON THE ROUTED DATABASE
# Wires that detoured round the crowded rows break slew limits and setup once extracted. Each round
# repairs on extracted parasitics, routes the changed nets again and keeps only rounds that gain.
# This is the level's only hold repair, at both corners, on every net extracted, and only at the
# ends that miss 8 ps of hold slack: the sign-off's extraction reads an end's hold slack at FF up to
# 5.7 ps lower than this one (lane, release 1.2 trial) and 4.8 ps lower on release 1.4's first lane
# layout, where a margin of 6 ps left +1.29 ps at the final stage (a scan link in u_merge). The lane
# keeps 10 ps of setup in hand here as well, and the top 50 ps, as before the routed database.
set setup_margin [dict get {lane 10 collector 0 top 50} $level]
set cells_before [llength [$block getInsts]]
with_hold_cells { repair_routed_database $platform/rcx_patterns.rules $top_layer $setup_margin 8 }
puts "repair on the routed database added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# CHECKS
report_unrouted_nets
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage eco
