source flow/setup.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
foreach file $::env(SDC_FILES) { read_sdc $file }
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source $::env(POINTS)

# SETUP SLACK AT SS AROUND THE SELECT
# Each unit's worst setup path through the order pick and through the NaN force (the new one where
# the change made it), then the worst into its stage 2 value register, from its operand registers
# and from anywhere.
proc worst {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} { return [list "" ""] }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set output [open $::env(OUT) w]
puts $output [format "%-6s %-34s %9s  %s" unit through slack_ps endpoint]
foreach unit [lsort [array names eco_points]] {
  set points $eco_points($unit)
  set force_nets [dict get $points new_force]
  if {[get_nets -quiet $force_nets] eq ""} { set force_nets [dict get $points force] }
  set registers [get_pins $unit.value_q*/D]
  set operands [get_pins "$unit.a_q*/CLK $unit.b_q*/CLK"]
  foreach {label options} [list \
      "order pick" [list -through [get_nets [dict get $points pick]]] \
      "NaN force" [list -through [get_nets $force_nets]] \
      "operands to value register" [list -from $operands -to $registers] \
      "any path to value register" [list -to $registers]] {
    lassign [worst {*}$options] slack endpoint
    puts $output [format "%-6s %-34s %9s  %s" $unit $label $slack $endpoint]
  }
}
lassign [worst] slack endpoint
puts $output [format "%-6s %-34s %9s  %s" lane "worst path" $slack $endpoint]
close $output
