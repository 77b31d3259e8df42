source flow/handoff_setup.tcl
set top [[ord::get_db_block] getName]
set out $::env(HANDOFF_OUT)
file mkdir $out

# CONSTRAINTS WITHOUT DRIVING CELLS
# As for the partitions' views: a timing view counts the clock port's driving cell into every arc,
# so the view is written from a copy of the functional constraints without set_driving_cell.
set copies {}
foreach file $::env(HANDOFF_SDC) {
  set input [open $file]
  set lines [split [read $input] "\n"]
  close $input
  set copy $out/views_[file tail $file]
  set output [open $copy w]
  puts $output [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
  close $output
  lappend copies $copy
}
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
foreach file $copies { read_sdc $file }
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# VIEWS
# The partitions inside are timed by their own views of this corner. The abstract comes from
# flow/top_abstract.tcl.
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
foreach copy $copies { file delete $copy }
