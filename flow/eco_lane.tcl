set timing_corners {slow fast}
source flow/setup.tcl
read_db $build/start.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set top_layer M6
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set masters_at_start [dict create]
foreach inst [$block getInsts] { dict set masters_at_start [$inst getName] [[$inst getMaster] getName] }

# NETLIST CHANGE
# The change is found on the netlist of the routed database and checked there against the netlist
# synthesized from the patched RTL (flow/eco_select_patch.py).
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/start.v
set liberty {}
foreach vt {LVT SLVT} {
  foreach file [list asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
    lappend liberty $nldm/$file
  }
}
puts [exec python3 flow/eco_select_patch.py $build/start.v $::env(REFERENCE) $build/eco_edits.tcl \
  $build/eco_change.json --points $build/eco_points.tcl --liberty {*}$liberty]

set touched {}
set added {}
set removed {}
proc touch {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return }
  if {[lsearch -exact $::touched [$net getName]] < 0} { lappend ::touched [$net getName] }
}
proc eco_net {name} {
  odb::dbNet_create $::block $name
}
proc eco_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "no master $master" }
  odb::dbInst_create $::block $cell $name
  lappend ::added $name
}
proc eco_connect {name pin net_name} {
  set iterm [[find_instance $name] findITerm $pin]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
}
proc eco_remove {name} {
  set inst [find_instance $name]
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  lappend ::removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}
proc eco_drop_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { return }
  if {[llength [$net getITerms]] > 0} { error "net $name still has pins" }
  set ::touched [lsearch -all -inline -not -exact $::touched $name]
  odb::dbNet_destroy $net
}

# Routes are updated for the nets that the edits touch once the incremental session closes. The
# capacity held back is that of the frozen global route.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.15
global_route -start_incremental -allow_congestion
source $build/eco_edits.tcl
global_connect
puts "netlist change: [llength $added] cells added, [llength $removed] removed, [llength $touched] nets touched"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the middle of the cells that it connects, the fillers around that point
# make room, and the detailed placer puts it on a free site there. Every other cell is locked.
proc middle_of_neighbours {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} { continue }
      set box [$neighbour getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} { error "[$inst getName] has no placed neighbour" }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set window_x [expr {int(2.0 * $dbu)}]
set window_y [expr {int(1.5 * $row_height * $dbu)}]
set freed 0
foreach name $added {
  set inst [find_instance $name]
  lassign [middle_of_neighbours $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach filler [$block getInsts] {
    if {[[$filler getMaster] getName] ni $fillers} { continue }
    set box [$filler getBBox]
    if {[$box xMax] < $x - $window_x || [$box xMin] > $x + $window_x} { continue }
    if {[$box yMax] < $y - $window_y || [$box yMin] > $y + $window_y} { continue }
    odb::dbInst_destroy $filler
    incr freed
  }
}
puts "fillers taken out around the new cells: $freed"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {10 2}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
foreach name $added {
  set inst [find_instance $name]
  lassign [$inst getLocation] x y
  puts [format "placed %s (%s) at %.3f %.3f um" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# INCREMENTAL ROUTE
# The wires of every touched net are taken out, so that the global route gives them new guides and
# the detailed router routes them from their pins.
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
report_unrouted_nets

# The database is saved ahead of extraction, which drops the router's patches from it.
save_stage eco

# REPAIR WHERE THE EXTRACTED LAYOUT NEEDS IT
# Repair runs only if the extracted database misses setup or hold or breaks a slew, capacitance or
# fanout limit, and then it is the routed repair of the frozen flow.
extract_for_timing $platform/rcx_patterns.rules
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set electrical [sta::max_slew_violation_count]
incr electrical [sta::max_capacitance_violation_count]
incr electrical [sta::max_fanout_violation_count]
puts [format "extracted ECO layout: setup %.1f ps, hold %.1f ps, %d electrical violations" $setup $hold $electrical]
set cells_before [llength [$block getInsts]]
if {$setup < 0 || $hold < 0 || $electrical > 0} {
  with_hold_cells { repair_routed_database $platform/rcx_patterns.rules $top_layer 10 8 }
  puts "repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
  save_stage eco
} else {
  puts "repair: not needed"
}

# RECORD
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_at_start $name] && [dict get $masters_at_start $name] ne [[$inst getMaster] getName]} {
    lappend resized "$name [dict get $masters_at_start $name] [[$inst getMaster] getName]"
  }
}
set report [open $build/eco_report.txt w]
puts $report "cells added: [llength $added]"
foreach name $added { puts $report "  added $name [[[find_instance $name] getMaster] getName]" }
puts $report "cells removed: [llength $removed]"
foreach entry $removed { puts $report "  removed [join $entry { }]" }
puts $report "cells resized: [llength $resized]"
foreach entry $resized { puts $report "  resized $entry" }
puts $report "nets routed again: [llength $touched]"
foreach name [lsort $touched] { puts $report "  routed again $name" }
puts $report "fillers taken out: $freed"
puts $report [format "extracted setup slack %.1f ps, hold slack %.1f ps, electrical violations %d" $setup $hold $electrical]
close $report

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
