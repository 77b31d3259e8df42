source flow/setup.tcl
read_db $build/final.odb
file mkdir $build/views

# CONSTRAINTS WITHOUT DRIVING CELLS
# A timing view counts the clock port's driving cell into every arc, so the view is written from a
# copy of the constraints without set_driving_cell; the top's own drivers take their place.
set copies {}
foreach file $::env(SDC_FILES) {
  set input [open $file]
  set lines [split [read $input] "\n"]
  close $input
  set copy $build/views/[file tail $file]
  set output [open $copy w]
  puts $output [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
  close $output
  lappend copies $copy
}
set ::clock_tree_built 1
foreach file $copies { read_sdc $file }
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# VIEWS
# Both come from the routed partition with its extracted parasitics and built clock tree. The
# abstract is the same at every corner and is written with the slow view.
write_timing_model -library_name ${top}_$corner -cell_name $top $build/views/${top}_$corner.lib
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $build/views/$top.lef }
