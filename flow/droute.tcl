source flow/setup.tcl
read_db $build/groute.odb
set top_layer [dict get {lane M6 collector M6 top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# DETAILED ROUTE
read_guides $build/groute.guide
detailed_route -output_drc $build/droute_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -verbose 1

# CHECKS
# The kit's technology views carry no antenna rules, so the antenna check has nothing to count here.
check_antennas
report_unrouted_nets

save_stage droute
