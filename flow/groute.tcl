source flow/setup.tcl
read_db $build/place.odb
read_constraints
set top_layer [dict get {lane M6 collector M6 top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# CAPACITY
# A quarter of each layer is held back for the detailed router's vias and pin access, as the
# platform's own setting does.
set_global_routing_layer_adjustment M2-$top_layer 0.25

# GLOBAL ROUTE
# Congestion is allowed to stand so that the overflow is reported, not hidden by an abort.
global_route -allow_congestion -verbose -congestion_report_file $build/groute_congestion.rpt \
  -guide_file $build/groute.guide
write_global_route_segments $build/groute.segments

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $build/groute_paths.txt
report_failing_paths -format tsv -max_count 200 -file $build/groute_failing.tsv

write_db $build/groute.odb
