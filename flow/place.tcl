source flow/setup.tcl
read_db $build/power.odb
read_constraints
set top_layer [dict get {lane M6 collector M6 top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# CROSSTALK BUFFERS
# At the top the repair after global route buffered 3,737 nets into or over the partitions against
# crosstalk, which no limit asks for: 4,706 buffers, most in the crowded west strip (trial S8).
if {$level eq "top"} { skip_crosstalk_buffers }

# PORT BUFFERS
# Every port that switches gets a buffer of its own, which placement keeps next to the port and
# repair keeps. In the lane, they join the regions of the input and output registers, which hold
# the west and east edges.
keep_port_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx3_ASAP7_75t_L
if {$level eq "lane"} {
  set block [ord::get_db_block]
  set joined 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL"} { continue }
    set group [$block findGroup [expr {[string match out_* [$bterm getName]] ? "output" : "input_strip"}]]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "BUFx3_ASAP7_75t_L" && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "port buffers joined to the regions at their edges: $joined"
}
if {$level eq "collector"} {
  set block [ord::get_db_block]
  set strips {}
  foreach region [$block getRegions] {
    if {[string match band_inputs_* [$region getName]]} {
      set box [lindex [$region getBoundaries] 0]
      lappend strips [list [$box yMin] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }
  set joined 0
  foreach bterm [$block getBTerms] {
    if {![string match in_* [$bterm getName]] || [$bterm getNet] eq "NULL"} { continue }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set group ""
    foreach strip $strips {
      if {$y >= [lindex $strip 0] && $y <= [lindex $strip 1]} { set group [lindex $strip 2] }
    }
    if {$group eq ""} { error "no band input strip holds port [$bterm getName]" }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "BUFx3_ASAP7_75t_L" && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "port buffers joined to the band input strips: $joined"
}

# GLOBAL PLACEMENT
# Ports are timed against the clock tree still to be built. The target densities leave room for
# the wires that cross the macros: on M6 alone in the lane's bank row, and on M3 and M5 where the
# collector's four bands meet in the dispatch.
set density [dict get {lane 0.60 collector 0.45 top 0.50} $level]
global_placement -timing_driven -virtual_cts -density $density

# SCAN CHAINS
# The top's and the lane's chains are stitched here, by location alone (flow/stitch.tcl), so that
# the repair and legalization below place the registers with their links; the lane stitches its
# chains again by clock leaf once the tree is built, and the collector only then. Placed without
# their links, the registers moved 0.66 um on average and the tree builder gave a different tree:
# the top's mean arrival rose from 542 to 647 ps (SS, release 1.2 trials S4 and W3), and the lane's
# latest register from 334.9 to 360.5 ps on extracted wires (release 1.2 against 1.1). The
# collector's tree came out earlier without its links (release 1.2), and its global route
# overflowed by 3 tracks with them against 1. The top keeps its chains by location, since its scan
# inputs had 317 hold cells in trial W3.
if {$level in {lane top}} { source flow/stitch.tcl }

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -format full_clock_expanded > $build/place_paths.txt
report_logic_depth_histogram

save_stage place
write_verilog $build/place.v
