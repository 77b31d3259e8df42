set timing_corners {slow fast}
source flow/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/final.spef
set block [ord::get_db_block]

# HOLD INTO THE BANKS
# Hold slack at every bank input at the fast corner, and the hold cells and buffers that repair put
# on the nets into the banks.
set pins {}
set hold_cells 0
foreach inst [macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {CLOCK POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match bank_clock_* [$net getName]]} { continue }
    lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/[[$iterm getMTerm] getName]]
    foreach driver [$net getITerms] {
      if {[[$driver getMTerm] getIoType] ne "OUTPUT"} { continue }
      set cell [$driver getInst]
      if {[string match HB* [[$cell getMaster] getName]] || [string match hold* [$cell getName]]} { incr hold_cells }
    }
  }
}
puts "bank inputs: [llength $pins], hold cells driving them: $hold_cells"
report_checks -path_delay min -corner fast -to $pins -group_path_count 1 -format full_clock_expanded
set worst 1e9
foreach pin $pins {
  set slack [get_property $pin slack_min]
  if {$slack < $worst} { set worst $slack }
}
puts [format "worst hold slack at a bank input, fast corner: %.1f ps" $worst]

# CLOCK ARRIVALS
report_clock_latency -digits 1
