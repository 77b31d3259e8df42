# BANK CLOCK TAPS
# Each bank is hung, behind a clock buffer of its own, on the net of the tree whose arrival puts its
# clock pins 60 ps ahead of the registers' mean. Arrivals are the slow corner's, from estimated wires.
set block [ord::get_db_block]
set bank_lead 60.0
set reach 40.0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return NULL
}

proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

proc pin_arrival {inst pin_name} {
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  get_property [get_pins $name/$pin_name] arrival_max_rise
}

# Clock gate of a register, through the tree's buffers; NULL for a free register
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return NULL }
    if {[is_gate $driver]} { return $driver }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return NULL }
    set net [$input getNet]
  }
  return NULL
}

# Nets of the free tree, with the location and arrival of their drivers
set free_nets {}
set root [[$block findBTerm clk] getNet]
set queue [list $root]
set seen [dict create $root 1]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} { continue }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL" || [dict exists $seen $next]} { continue }
    dict set seen $next 1
    lassign [$inst getLocation] x y
    lappend free_nets [list $next [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [pin_arrival $inst Y]]
    lappend queue $next
  }
}

# Register arrivals, free and by clock gate
set free_sum 0.0
set free_count 0
set gated [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set arrival [pin_arrival $inst CLK]
  set gate [gate_of [$inst findITerm CLK]]
  if {$gate eq "NULL"} {
    set free_sum [expr {$free_sum + $arrival}]
    incr free_count
  } else {
    dict lappend gated $gate $arrival
  }
}
set free_mean [expr {$free_sum / $free_count}]
puts [format "free registers: %d at a mean of %.1f ps; clock gates: %d" $free_count $free_mean [dict size $gated]]

# Net of the free tree nearest in arrival to a target, within reach of a point
proc nearest_tap {x y target} {
  set best ""
  set best_cost 1e18
  foreach entry $::free_nets {
    lassign $entry net nx ny arrival
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance > $::reach} { continue }
    set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
    if {$cost < $best_cost} { set best $net; set best_cost $cost }
  }
  return $best
}

# Banks, each behind a buffer of its own beside its clock pins
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set buffer_delay 65.0
set banks [lsort -unique [lmap iterm $bank_pins {$iterm getInst}]]
foreach bank $banks {
  set pins [lmap iterm $bank_pins {expr {[$iterm getInst] eq $bank ? $iterm : [continue]}}]
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tap [nearest_tap [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {$free_mean - $bank_lead - $buffer_delay}]]
  if {$tap eq ""} { error "no tree net within $reach um of [$bank getName]" }
  set name [string map {. _} [$bank getName]]
  set buffer [odb::dbInst_create $block $buffer_master bank_clock_$name]
  set net [odb::dbNet_create $block bank_clock_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  foreach pin $pins { $pin connect $net }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
add_global_connection -net VDD -inst_pattern bank_clock_.* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern bank_clock_.* -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
estimate_parasitics -placement

# Result
set free_sum 0.0
set gated_sum 0.0
set gated_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set arrival [pin_arrival $inst CLK]
  if {[gate_of [$inst findITerm CLK]] eq "NULL"} {
    set free_sum [expr {$free_sum + $arrival}]
  } else {
    set gated_sum [expr {$gated_sum + $arrival}]
    incr gated_count
  }
}
set bank_arrivals [lmap iterm $bank_pins {pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]}]
puts [format "after the taps: free registers at %.1f ps, gated at %.1f ps, bank pins at %.1f ps (slow corner, mean)" \
  [expr {$free_sum / $free_count}] [expr {$gated_count ? $gated_sum / $gated_count : 0}] \
  [expr {[tcl::mathop::+ {*}$bank_arrivals] / max(1, [llength $bank_arrivals])}]]
