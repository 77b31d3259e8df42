set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/asap7
set abstract $::env(ABSTRACT_LEF)
set out $::env(TRIAL_DIR)
file mkdir $out
set failures {}

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $abstract
set master [[ord::get_db] findMaster ewu]
if {$master eq "NULL"} { error "no macro ewu in $abstract" }

# TILE NETLIST
# Ports for a few of the block's signal pins on each edge. The block joins after the grid.
set trial_pins {clk rst_n west_u_valid east_valid east_ready east_last ring_clk ring_rst_n scan_en test_mode}
set netlist [open $out/tile.v w]
puts $netlist "module ewu_tile ([join $trial_pins {, }]);"
foreach name $trial_pins {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} { error "no pin $name on ewu" }
  puts $netlist "  [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}] $name;"
}
puts $netlist "endmodule"
close $netlist
read_verilog $out/tile.v
link_design ewu_tile
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The margin is a multiple of 8.64 um, where the rows and the M1 to M9 tracks of the tile and of the
# block meet, so that the block's pins lie on the tile's tracks.
set margin 60.48
set block_width [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# PORTS
# Die edge across from the block pin
foreach name $trial_pins {
  set box [lindex [[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {$margin + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {$margin + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set size [list [expr {([$box xMax] - [$box xMin]) / double($dbu)}] [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
  if {[$box xMin] == 0} {
    set location [list 0 $y]
  } elseif {[$box xMax] == [$master getWidth]} {
    set location [list $die_width $y]
  } elseif {[$box yMin] == 0} {
    set location [list $x 0]
  } else {
    set location [list $x $die_height]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# BLOCK SHAPES IN TILE COORDINATES
# Block at the margin in R0
set origin_x [ord::microns_to_dbu $margin]
set origin_y [ord::microns_to_dbu $margin]
proc block_rect {box} {
  list [expr {$::origin_x + [$box xMin]}] [expr {$::origin_y + [$box yMin]}] \
    [expr {$::origin_x + [$box xMax]}] [expr {$::origin_y + [$box yMax]}]
}

# Obstructions and supply pins on M8 to V8
set grid_layers {M8 M9 V7 V8}
set block_obstructions {}
foreach obstruction [$master getObstructions] {
  set layer [$obstruction getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $grid_layers} {
    lappend block_obstructions [list - [$layer getName] {*}[block_rect $obstruction]]
  }
}
set block_pins {}
foreach name {VDD VSS} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} { error "no supply pin $name on ewu" }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend block_pins [list $name [[$box getTechLayer] getName] {*}[block_rect $box]]
    }
  }
}

# TILE GRID
# M8 and M9 straps over the whole die on the block's own pitches and widths, with the offsets moved
# by the margin so that each strap lands on a strap of the block. The block's first VSS straps are
# centred 2.673 um (M8) and 6.16 um (M9) from its origin, which are the top's grid offsets from its
# core, 2.16 um in.
set strap_width 1.6
set strap_spacing 1.0
set tile_pattern [dict create \
  M8 [list 17.28 [expr {fmod($margin + 2.673, 17.28)}]] \
  M9 [list 10.8 [expr {fmod($margin + 6.16, 10.8)}]]]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE
dict for {layer pattern} $tile_pattern {
  lassign $pattern pitch offset
  add_pdn_stripe -grid tile -layer $layer -width $strap_width -spacing $strap_spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

# The grid generator cuts its straps at every pin of a fixed block, its own nets' pins included, so
# no strap could lie on a strap of the block. The grid is therefore built before the block is
# placed, with the block's obstructions on M8, M9, V7 and V8 standing in the die as obstructions of
# their own, so that it keeps off them as it would off the block.
set stand_ins {}
foreach entry $block_obstructions {
  lassign $entry net layer x0 y0 x1 y1
  lappend stand_ins [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1]
}
pdngen

# Stand-ins removed
foreach obstruction $stand_ins { odb::dbObstruction_destroy $obstruction }
puts "block obstructions kept off by the grid: [llength $stand_ins]"

# BLOCK
set inst [odb::dbInst_create $block $master u_ewu]
$inst setOrient R0
$inst setLocation $origin_x $origin_y
$inst setPlacementStatus FIRM
foreach name $trial_pins { [$inst findITerm $name] connect [$block findNet $name] }
global_connect

# TILE SHAPES
# Straps, and via outlines by layer
set tile_shapes {}
set tile_vias 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer in $grid_layers} {
          lappend tile_shapes [list $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] strap]
        }
        continue
      }
      incr tile_vias
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      lassign [$box getViaXY] x y
      array unset outline
      foreach via_box [$via getBoxes] {
        set layer [[$via_box getTechLayer] getName]
        set rect [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        if {[info exists outline($layer)]} {
          lassign $outline($layer) a0 b0 a1 b1
          lassign $rect x0 y0 x1 y1
          set rect [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
        }
        set outline($layer) $rect
      }
      foreach layer [array names outline] {
        if {$layer in $grid_layers} { lappend tile_shapes [list $name $layer {*}$outline($layer) via] }
      }
    }
  }
}

# Shapes binned on a 20 um raster, so that each overlap search looks at its neighbours alone
proc bin_shapes {shapes} {
  set bins [dict create]
  foreach shape $shapes {
    lassign $shape net layer x0 y0 x1 y1
    for {set i [expr {$x0 / 20000}]} {$i <= $x1 / 20000} {incr i} {
      for {set j [expr {$y0 / 20000}]} {$j <= $y1 / 20000} {incr j} {
        dict lappend bins $layer,$i,$j $shape
      }
    }
  }
  return $bins
}

# Shapes of the bins on the layer that share an area with the rectangle
proc overlapping {bins layer x0 y0 x1 y1} {
  set found {}
  for {set i [expr {$x0 / 20000}]} {$i <= $x1 / 20000} {incr i} {
    for {set j [expr {$y0 / 20000}]} {$j <= $y1 / 20000} {incr j} {
      if {![dict exists $bins $layer,$i,$j]} { continue }
      foreach shape [dict get $bins $layer,$i,$j] {
        lassign $shape net other a0 b0 a1 b1
        if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} { lappend found $shape }
      }
    }
  }
  return [lsort -unique $found]
}

# JOINS AND CONFLICTS
# A block pin is joined where a tile strap or via of its own net overlaps it on its layer, and every
# pin on the tile's pitch must be. A tile shape must not overlap the block's obstructions or a pin of
# the other net. The router reports such an overlap as a short too, but the count here names it
# before routing.
proc on_pitch {net layer x0 y0 x1 y1} {
  lassign [dict get $::tile_pattern $layer] pitch offset
  set pitch [ord::microns_to_dbu $pitch]
  set width [ord::microns_to_dbu $::strap_width]
  # The offset is the centre of the first strap, VSS, and VDD follows one width and spacing further.
  set first [ord::microns_to_dbu [expr {$offset - $::strap_width / 2 + ($net eq "VDD" ? $::strap_width + $::strap_spacing : 0)}]]
  set low [expr {$layer eq "M8" ? $y0 : $x0}]
  set high [expr {$layer eq "M8" ? $y1 : $x1}]
  expr {$high - $low == $width && ($low - $first) % $pitch == 0}
}

proc count {key} {
  expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}
}

set counts [dict create]
set tile_bins [bin_shapes $tile_shapes]
foreach pin $block_pins {
  lassign $pin net layer x0 y0 x1 y1
  set pitch [on_pitch $net $layer $x0 $y0 $x1 $y1]
  dict incr counts $net,$layer,pins
  dict incr counts $net,$layer,on_pitch $pitch
  set joined 0
  foreach shape [overlapping $tile_bins $layer $x0 $y0 $x1 $y1] {
    if {[lindex $shape 0] ne $net} { continue }
    set joined 1
    if {[lindex $shape end] eq "via"} { dict incr counts vias_on_pins }
  }
  dict incr counts $net,$layer,joined $joined
  dict incr counts $net,$layer,joined_on_pitch [expr {$joined && $pitch}]
}

# Tile straps across the die and tile vias over the block
set die_x [ord::microns_to_dbu $die_width]
set die_y [ord::microns_to_dbu $die_height]
set block_x [expr {$origin_x + [$master getWidth]}]
set block_y [expr {$origin_y + [$master getHeight]}]
foreach shape $tile_shapes {
  lassign $shape net layer x0 y0 x1 y1 kind
  if {$kind eq "strap"} {
    dict incr counts straps
    if {($x0 == 0 && $x1 == $die_x) || ($y0 == 0 && $y1 == $die_y)} { dict incr counts straps_across }
  } elseif {$layer eq "V8" && $x0 >= $origin_x && $x1 <= $block_x && $y0 >= $origin_y && $y1 <= $block_y} {
    dict incr counts vias_inside
  }
}

# Overlaps with the block's obstructions and with pins of the other net
set block_bins [bin_shapes [concat $block_obstructions $block_pins]]
foreach shape $tile_shapes {
  lassign $shape net layer x0 y0 x1 y1
  foreach other [overlapping $block_bins $layer $x0 $y0 $x1 $y1] {
    if {[lindex $other 0] eq $net} { continue }
    dict incr counts conflicts
    if {[count conflicts] <= 5} { puts "conflict: tile $shape with block $other" }
  }
}

# Grid report
set report [open $out/trial.txt w]
proc record {line} {
  puts $::report $line
  puts $line
}
record [format "die %.3f x %.3f um, block %.3f x %.3f um at %.3f %.3f um" $die_width $die_height \
  $block_width $block_height $margin $margin]
dict for {layer pattern} $tile_pattern {
  record [format "tile grid %s pitch %.3f offset %.3f width %.3f spacing %.3f um" $layer {*}$pattern $strap_width $strap_spacing]
}
record "tile straps [count straps], [count straps_across] of them across the die, tile vias $tile_vias"
foreach net {VDD VSS} {
  foreach layer {M8 M9} {
    set key $net,$layer
    record "block pins $net $layer joined [count $key,joined] of [count $key,pins], [count $key,joined_on_pitch] of the [count $key,on_pitch] on the tile's pitch"
    if {[count $key,on_pitch] == 0 || [count $key,joined_on_pitch] < [count $key,on_pitch]} {
      lappend failures "$net pins on $layer on the tile's pitch joined [count $key,joined_on_pitch] of [count $key,on_pitch]"
    }
  }
}
record "tile vias inside the block's outline [count vias_inside], on block pins [count vias_on_pins]"
record "tile shapes over block obstructions or pins of the other net [count conflicts]"
if {[count conflicts] > 0} { lappend failures "[count conflicts] conflicts" }
if {[count straps] == 0 || [count straps_across] < [count straps]} { lappend failures "straps cut" }

# SUPPLY CONNECTIVITY
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/power_grid_$net.rpt} message]} {
    record "power grid $net: not connected ($message)"
    lappend failures "power grid $net"
  } else {
    record "power grid $net: connected"
  }
}

# ROUTE
set_routing_layers -signal M2-M7
global_route -verbose
file delete -force $out/droute_drc.rpt
detailed_route -output_drc $out/droute_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [detailed_route_num_drvs]

# Violation report
# The router writes the report even when it is empty. A missing report, or one with text but no
# marker that is read here, fails.
if {![file exists $out/droute_drc.rpt]} {
  record "router violations $violations, no report"
  lappend failures "no router report"
} else {
  set input [open $out/droute_drc.rpt]
  set text [read $input]
  close $input
  set markers [regexp -all -line {^\s*violation type:} $text]
  record "router violations $violations, markers in the report $markers"
  if {![string is integer -strict $violations] || $violations != 0 || $markers != 0} {
    lappend failures "router violations"
  }
  if {[string trim $text] ne "" && $markers == 0} { lappend failures "router report not read" }
}
set unrouted 0
foreach name $trial_pins {
  if {[[$block findNet $name] getWire] eq "NULL"} { incr unrouted }
}
record "trial nets routed [expr {[llength $trial_pins] - $unrouted}] of [llength $trial_pins]"
if {$unrouted > 0} { lappend failures "$unrouted nets unrouted" }

# RESULT
write_def $out/trial.def
record "result [expr {[llength $failures] ? "FAIL: [join $failures {, }]" : "PASS"}]"
close $report
if {[llength $failures]} { error "abstract trial failed: [join $failures {, }]" }
