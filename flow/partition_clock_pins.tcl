# PARTITION CLOCK PINS
# At the top each partition's clock pin should arrive so that, with the partition's own insertion
# delay from its slow timing view, the partition's registers sit at the top registers' mean. The
# tree builder had left the collector's registers 112 ps ahead of the top's and the lanes' 40 ps
# behind.
proc view_insertion {view} {
  set input [open $view]
  set text [read $input]
  close $input
  set start [string first "max_clock_tree_path" $text]
  if {$start < 0 || ![regexp {values\s*\(\s*"([^"]*)"} [string range $text $start end] -> values]} {
    error "no clock tree insertion in $view"
  }
  set values [split $values ,]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# A partition whose registers come early gets a chain of clock buffers beside its clock pin, fed
# from the pin's own net, until the pin is within 8 ps of its aim. One that comes late stays as the
# tree left it: the nets of the tree that arrive early enough lie too far from the lanes' pins.
set sum 0.0
foreach inst [dict get $registers clk] { set sum [expr {$sum + [pin_arrival $inst CLK]}] }
set mean [expr {$sum / [llength [dict get $registers clk]]}]
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set driver_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

proc clock_buffer {master name input output x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

foreach inst [macros] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set insertion [view_insertion [lindex [dict get $partition_views $master] 1]]
  set aim [expr {$mean - $insertion}]
  set clock_pin [$inst findITerm clk]
  set before [pin_arrival $inst clk]
  if {$before >= $aim - 8.0} {
    puts [format "%s clock pin: %.1f ps, %.1f ps aimed (insertion %.1f ps), left as built" $name $before $aim $insertion]
    continue
  }
  set box [$clock_pin getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set source [$clock_pin getNet]
  set pin_net [clock_net partition_clock_$name]
  $clock_pin disconnect
  $clock_pin connect $pin_net
  set head [clock_buffer $driver_master partition_clock_buffer_$name $source $pin_net $x $y]
  set stages 0
  estimate_parasitics -placement
  while {[pin_arrival $inst clk] < $aim - 8.0 && $stages < 10} {
    incr stages
    set stage_net [clock_net partition_clock_${name}_$stages]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $stage_net
    set head [clock_buffer $chain_master partition_clock_delay_${name}_$stages $source $stage_net $x $y]
    estimate_parasitics -placement
  }
  puts [format "%s clock pin: %.1f ps before, %.1f ps aimed (insertion %.1f ps), %.1f ps with %d delay buffers" \
    $name $before $aim $insertion [pin_arrival $inst clk] $stages]
}
add_global_connection -net VDD -inst_pattern partition_clock_.* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern partition_clock_.* -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
estimate_parasitics -placement
foreach inst [macros] { puts [format "after the taps: %s clock pin at %.1f ps" [$inst getName] [pin_arrival $inst clk]] }
