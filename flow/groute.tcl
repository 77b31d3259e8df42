set timing_corners {slow fast}
source flow/setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set top_layer [dict get {lane M6 collector M6 top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set block [ord::get_db_block]

# CAPACITY
# A quarter of M2 and M3 is held back for the detailed router's pin access and vias, as the
# platform's own setting does. Above M3 the router needs room only for the vias of the nets that
# turn there, so those layers keep 15%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.15

# GLOBAL ROUTE
# Congestion is allowed to stand so that the overflow is reported, not hidden by an abort. The
# router writes no congestion report when nothing overflows, so an old one is removed first.
file delete -force $build/groute_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $build/groute_congestion.rpt

# REPAIR ON ROUTED WIRES
# Setup at the slow corner on the wires that the global route gives, then the changed nets are
# routed again. Hold waits for the extracted routed database (flow/eco.tcl): the global route's
# wires put the top's registers 63 ps (FF) later behind the partitions' clock pins than extraction
# does, and a lane's capture registers 15 ps after the mean against 4 ps extracted. The setup
# repair still pads the ends that miss hold by far on these wires, as after the tree (938 cells in
# the collector, 4 in the lane, release 1.2 trial S2).
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
set setup_margin [dict get {lane 10 collector 0 top 50} $level]
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
puts "repair after global route added [expr {[llength [$block getInsts]] - $cells_before}] cells"
file delete -force $build/groute_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $build/groute_congestion.rpt \
  -guide_file $build/groute.guide
if {![file exists $build/groute_congestion.rpt]} { close [open $build/groute_congestion.rpt w] }

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -format full_clock_expanded > $build/groute_paths.txt
report_checks -path_delay min -group_path_count 10 -corner fast -fields {fanout cap slew} > $build/groute_hold_paths.txt

save_stage groute
