# CLOCK TAPS
# After the tree is built, some sinks move to another net of the free tree, chosen by its arrival:
# the banks' clock pins, behind a clock buffer of their own, 60 ps ahead of the registers' mean, and
# the registers that take an input port 30 ps ahead of it, with the clock gates whose registers they
# mostly are. The port budgets let input data change at the mean arrival, so a port register that the
# tree clocks late needs hold buffers, and the banks' inputs ask for about 50 ps of hold. Arrivals are
# the slow corner's, from estimated wires.
set block [ord::get_db_block]
set bank_lead 60.0
set port_lead 30.0
set reach 40.0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return NULL
}

proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

proc is_register {inst} { string match SDFH* [[$inst getMaster] getName] }

proc pin_arrival {inst pin_name} {
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  get_property [get_pins $name/$pin_name] arrival_max_rise
}

proc microns {point} { lmap value $point {ord::dbu_to_microns $value} }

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

# Clock port of a register, through the tree's buffers and clock gates
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set input [$driver findITerm [expr {[is_gate $driver] ? "CLK" : "A"}]]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# A register whose data input an input port drives directly or through one cell
proc takes_port {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return 1 } }
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return 0 }
  foreach iterm [$driver getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} { continue }
    foreach bterm [[$iterm getNet] getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return 1 } }
  }
  return 0
}

# Nets of the free tree of a clock port, with the location and arrival of their drivers
proc free_tree {port} {
  set nets {}
  set root [[[ord::get_db_block] findBTerm $port] getNet]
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
      lappend nets [list $next {*}[microns [$inst getLocation]] [pin_arrival $inst Y]]
      lappend queue $next
    }
  }
  return $nets
}

# Net of a free tree nearest in arrival to a target, within reach of a point
proc nearest_tap {nets x y target {reach ""}} {
  if {$reach eq ""} { set reach $::reach }
  set best ""
  set best_cost 1e18
  foreach entry $nets {
    lassign $entry net nx ny arrival
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance > $reach} { continue }
    set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
    if {$cost < $best_cost} { set best $net; set best_cost $cost }
  }
  return $best
}

proc move_clock_pin {iterm net} {
  if {$net eq "" || $net eq [$iterm getNet]} { return 0 }
  $iterm disconnect
  $iterm connect $net
  return 1
}

# REGISTERS BY CLOCK PORT
set registers [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} { continue }
  set port [clock_port_of [$inst findITerm CLK]]
  if {$port ne ""} { dict lappend registers $port $inst }
}

dict for {port members} $registers {
  set nets [free_tree $port]
  set sum 0.0
  foreach inst $members { set sum [expr {$sum + [pin_arrival $inst CLK]}] }
  set mean [expr {$sum / [llength $members]}]
  puts [format "%s: %d registers at a mean arrival of %.1f ps, %d nets in the free tree" $port [llength $members] $mean [llength $nets]]

  # Port registers, free or by clock gate
  set free_moved 0
  set by_gate [dict create]
  foreach inst $members {
    set gate [gate_of [$inst findITerm CLK]]
    if {$gate ne "NULL"} {
      dict lappend by_gate $gate [list $inst [takes_port $inst]]
    } elseif {[takes_port $inst]} {
      lassign [microns [$inst getLocation]] x y
      incr free_moved [move_clock_pin [$inst findITerm CLK] [nearest_tap $nets $x $y [expr {$mean - $port_lead}]]]
    }
  }
  set gates_moved 0
  dict for {gate flops} $by_gate {
    set ports [llength [lsearch -all -index 1 $flops 1]]
    if {2 * $ports < [llength $flops]} { continue }
    set gate_sum 0.0
    foreach flop $flops { set gate_sum [expr {$gate_sum + [pin_arrival [lindex $flop 0] CLK]}] }
    set shift [expr {$gate_sum / [llength $flops] - ($mean - $port_lead)}]
    lassign [microns [$gate getLocation]] x y
    set tap [nearest_tap $nets $x $y [expr {[pin_arrival $gate CLK] - $shift}]]
    incr gates_moved [move_clock_pin [$gate findITerm CLK] $tap]
  }
  puts "$port: $free_moved free port registers and $gates_moved clock gates of port registers moved"

  # Banks, each behind a buffer of its own beside its clock pins
  if {$port ne "clk" || ![llength $bank_pins]} { continue }
  set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set buffer_delay 65.0
  set bank_miss 30.0
  set most_bank_reach 160.0
  foreach bank [lsort -unique [lmap iterm $bank_pins {$iterm getInst}]] {
    set pins [lmap iterm $bank_pins {expr {[$iterm getInst] eq $bank ? $iterm : [continue]}}]
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set target [expr {$mean - $bank_lead - $buffer_delay}]
    set bank_reach $reach
    while 1 {
      set tap [nearest_tap $nets [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $target $bank_reach]
      if {$tap ne "" && abs([pin_arrival [driver_of $tap] Y] - $target) <= $bank_miss} { break }
      if {$bank_reach >= $most_bank_reach} { break }
      set bank_reach [expr {2 * $bank_reach}]
    }
    if {$tap eq ""} { error "no tree net within $bank_reach um of [$bank getName]" }
    set tap_driver [driver_of $tap]
    puts [format "bank %s: tap %s at %.1f ps for %.1f ps, %.1f um away" [$bank getName] [$tap getName] \
      [pin_arrival $tap_driver Y] [expr {$mean - $bank_lead - $buffer_delay}] \
      [expr {abs([ord::dbu_to_microns [lindex [$tap_driver getLocation] 0]] - [ord::dbu_to_microns $x]) + abs([ord::dbu_to_microns [lindex [$tap_driver getLocation] 1]] - [ord::dbu_to_microns $y])}]]
    set name [string map {. _} [$bank getName]]
    set buffer [odb::dbInst_create $block $buffer_master bank_clock_buffer_$name]
    set net [odb::dbNet_create $block bank_clock_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    foreach pin $pins { $pin connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# LEGAL PLACES
add_global_connection -net VDD -inst_pattern bank_clock_.* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern bank_clock_.* -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
estimate_parasitics -placement

# RESULT
dict for {port members} $registers {
  set sum 0.0
  set port_sum 0.0
  set port_count 0
  foreach inst $members {
    set arrival [pin_arrival $inst CLK]
    set sum [expr {$sum + $arrival}]
    if {[takes_port $inst]} {
      set port_sum [expr {$port_sum + $arrival}]
      incr port_count
    }
  }
  puts [format "after the taps, %s: registers at %.1f ps, %d port registers at %.1f ps (slow corner, means)" $port \
    [expr {$sum / [llength $members]}] $port_count [expr {$port_count ? $port_sum / $port_count : 0.0}]]
}
if {[llength $bank_pins]} {
  set arrivals [lmap iterm $bank_pins {pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]}]
  puts [format "after the taps: bank clock pins at %.1f ps (slow corner, mean)" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
