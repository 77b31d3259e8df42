# CORE OUTPUT OFFSETS
# The top's routed repair pads its east outputs and its west readies against some picoseconds early
# (constraints/ewu_routed.sdc), since flat timing reads their hold slack lower than the top's own
# timing does. This session times the top alone at one corner, on its final database and
# parasitics, with the sign-off's constraints of one mode (SDC_FILES) and the partitions' views of
# that corner, and writes each port group's worst hold slack. Flat timing writes the same groups
# (ports.rpt in each of its folders), so the two files give the offsets, by group and by port.
# CORNER, SDC_FILES, OFFSET_SPEF, OFFSET_OUT
set timing_corners [list $::env(CORNER)]
source flow/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(OFFSET_SPEF)
source flow/port_groups.tcl
set output [open $::env(OFFSET_OUT) w]
puts $output "== core output groups =="
puts $output [port_group_slacks]
puts $output "== core output ports =="
puts $output [port_slacks]
puts $output "== end =="
close $output
