# HOLD CELL CENSUS
# One mode at one corner of a routed level, on the sign-off's extracted parasitics (CENSUS_SPEF) and
# the sign-off constraints of the mode (SDC_FILES). Each chain of hold cells is followed along its
# worst hold path to the endpoint and back to the startpoint, and one line a chain goes to
# CENSUS_OUT: the chain's cells, the hold slack through it, the delay that it adds, both ends with
# their kind, and the clock arrivals at both ends. scripts/hold_census.py joins the lines of the
# modes and corners into the table.
source flow/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(CENSUS_SPEF)
set block [ord::get_db_block]

# A hold cell is a hold buffer of the kit (HB*) or a cell that the hold repair named hold<N>. The
# name alone also took the lane's register hold_q (its counts were one high in release 1.3).
proc is_hold_cell {inst} {
  expr {[string match HB* [[$inst getMaster] getName]] || [regexp {^hold[0-9]+$} [$inst getName]]}
}

proc pin_of {iterm} { get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] }

proc min_slack {pin} {
  set value [get_property $pin slack_min]
  expr {[string is double -strict $value] ? $value : 1e9}
}

proc min_arrival {pin} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_min_$edge]
    if {[string is double -strict $value] && abs($value) < 1e8} { lappend values $value }
  }
  if {![llength $values]} { return "" }
  tcl::mathfunc::min {*}$values
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

proc is_sequential {inst} {
  set name [[$inst getMaster] getName]
  expr {[$inst getMaster] ne "" && ([[$inst getMaster] isBlock] || [string match *DFF* $name] || [string match SDF* $name] || [string match ICG* $name] || [string match DLL* $name] || [string match DHL* $name])}
}

# Endpoint of the worst hold path from a net: the load with the least slack, followed forward
proc endpoint_of {net} {
  for {set step 0} {$step < 200} {incr step} {
    set best ""
    set best_slack 1e18
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set slack [min_slack [get_ports [$bterm getName]]]
        if {$slack < $best_slack} { set best [list port [$bterm getName]]; set best_slack $slack }
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} { continue }
      set slack [min_slack [pin_of $iterm]]
      if {$slack < $best_slack} { set best [list iterm $iterm]; set best_slack $slack }
    }
    if {$best eq ""} { return "" }
    lassign $best kind object
    if {$kind eq "port"} { return [list port $object] }
    set inst [$object getInst]
    if {[is_sequential $inst]} { return [list iterm $object] }
    set out [output_iterm $inst]
    if {$out eq "NULL"} { return "" }
    set net [$out getNet]
  }
  return ""
}

# Startpoint of the worst hold path into a net: the driver, followed back through its input with the
# least slack
proc startpoint_of {net} {
  for {set step 0} {$step < 200} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[is_sequential $inst]} { return [list iterm $driver] }
    set best ""
    set best_slack 1e18
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} { continue }
      set slack [min_slack [pin_of $iterm]]
      if {$slack < $best_slack} { set best $iterm; set best_slack $slack }
    }
    if {$best eq ""} { return "" }
    set net [$best getNet]
  }
  return ""
}

# Clock pin of a sequential instance and its arrival (min, the corner's)
proc clock_arrival {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk wclk rclk}} {
      if {[$iterm getNet] eq "NULL"} { continue }
      set value [min_arrival [pin_of $iterm]]
      if {$value ne ""} { return $value }
    }
  }
  return ""
}

# Clock gate ahead of a clock pin, through the tree's buffers
proc gate_of {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {!([$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk wclk rclk})} { continue }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [driver_iterm $net]
      if {$driver eq "NULL"} { return "" }
      set source [$driver getInst]
      if {[string match ICG* [[$source getMaster] getName]]} { return [$source getName] }
      set input [input_iterm $source]
      if {$input eq "NULL"} { return "" }
      set net [$input getNet]
    }
  }
  return ""
}

proc describe {end} {
  if {$end eq ""} { return [list none - - - -] }
  lassign $end kind object
  if {$kind eq "port"} { return [list port $object - - -] }
  set inst [$object getInst]
  set master [[$inst getMaster] getName]
  set arrival [clock_arrival $inst]
  if {$arrival eq ""} { set arrival - } else { set arrival [format %.1f $arrival] }
  set gate [gate_of $inst]
  if {$gate eq ""} { set gate - }
  list [$inst getName]/[[$object getMTerm] getName] $master $arrival $gate [$inst getName]
}

# CHAINS
# A chain starts at a hold cell whose input no hold cell drives, and runs through hold cells that
# drive one another.
set chains {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} { continue }
  set input [input_iterm $inst]
  if {$input eq "NULL"} { continue }
  set driver [driver_iterm [$input getNet]]
  if {$driver ne "NULL" && [is_hold_cell [$driver getInst]]} { continue }
  set chain [list $inst]
  set cell $inst
  while {1} {
    set out [output_iterm $cell]
    if {$out eq "NULL"} { break }
    set next ""
    foreach iterm [[$out getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [is_hold_cell [$iterm getInst]]} { set next [$iterm getInst]; break }
    }
    if {$next eq ""} { break }
    lappend chain $next
    set cell $next
  }
  lappend chains $chain
}

proc kind_of {described side} {
  lassign $described pin master
  if {$pin eq "port"} { return port }
  if {$pin eq "none"} { return none }
  if {[string match fake* $master]} { return bank }
  if {[string match ewu_* $master]} { return partition }
  if {[string match ICG* $master]} { return clock_gate }
  if {$side eq "end"} { return [lindex [split $pin /] end] }
  return register
}

set output [open $::env(CENSUS_OUT) w]
puts $output [join {cells first last slack_ps delay_ps endpoint end_master end_clock_ps end_gate startpoint start_master start_clock_ps start_gate members} "\t"]
set samples [dict create]
foreach chain $chains {
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set in_pin [pin_of [input_iterm $first]]
  set out_iterm [output_iterm $last]
  if {$out_iterm eq "NULL"} { continue }
  set out_pin [pin_of $out_iterm]
  set slack [min_slack $out_pin]
  set before [min_arrival $in_pin]
  set after [min_arrival $out_pin]
  set delay [expr {$before ne "" && $after ne "" ? $after - $before : ""}]
  set end [describe [endpoint_of [$out_iterm getNet]]]
  set start [describe [startpoint_of [[input_iterm $first] getNet]]]
  puts $output [join [list [llength $chain] [$first getName] [$last getName] \
    [expr {$slack > 1e8 ? "-" : [format %.1f $slack]}] [expr {$delay eq "" ? "-" : [format %.1f $delay]}] \
    {*}[lrange $end 0 3] {*}[lrange $start 0 3] [join [lmap cell $chain {$cell getName}] ,]] "\t"]
  # Sample paths: the first chain of each class, and its longest chain
  set class "[kind_of $end end] from [kind_of $start start]"
  if {![dict exists $samples $class]} {
    dict set samples $class [list $out_pin $out_pin [llength $chain]]
  } elseif {[llength $chain] > [lindex [dict get $samples $class] 2]} {
    dict set samples $class [list [lindex [dict get $samples $class] 0] $out_pin [llength $chain]]
  }
}
close $output
puts "hold cell chains: [llength $chains], cells: [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]]"

if {[info exists ::env(CENSUS_PATHS)]} {
  close [open $::env(CENSUS_PATHS) w]
  dict for {class sample} $samples {
    foreach pin [lsort -unique [lrange $sample 0 1]] {
      set paths [open $::env(CENSUS_PATHS) a]
      puts $paths "CLASS: $class, through [get_full_name $pin]"
      close $paths
      report_checks -path_delay min -through $pin -format full_clock_expanded -fields {slew cap} -digits 1 \
        -no_line_splits >> $::env(CENSUS_PATHS)
    }
  }
}
