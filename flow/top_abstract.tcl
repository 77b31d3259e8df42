set_thread_count 4
read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lef $::env(ABSTRACT_LEF)
file mkdir [file dirname $lef]

# STOCK ABSTRACT
# The stock abstract gives the outline and the signal pins. It obstructs every layer that the top
# uses over the whole die, and we keep that below M8.
set stock [file rootname $lef]_stock.lef
write_abstract_lef -bloat_occupied_layers $stock

# SUPPLY STRAPS
# Every strap of the supply nets on M8 and M9 becomes a pin shape, so that a tile grid on the same
# pitches can land on it. Via enclosures on M8 and M9 are kept as shapes to obstruct, and the cuts
# on V7 and V8 as the outline of each via's cuts.
set strap_layers {M8 M9}
set cut_layers {V7 V8}
set pin_rects [dict create VDD {} VSS {}]
set shapes {}
set cuts {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no supply net $name" }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer in $strap_layers} {
          dict lappend pin_rects $name [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }

        set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      lassign [$box getViaXY] x y
      array unset cut_box
      foreach via_box [$via getBoxes] {
        set layer [[$via_box getTechLayer] getName]
        set rect [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
          [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        if {$layer in $strap_layers} {
          lappend shapes [list $layer {*}$rect]
        } elseif {$layer in $cut_layers} {
          if {![info exists cut_box($layer)]} { set cut_box($layer) $rect; continue }
          lassign $cut_box($layer) x0 y0 x1 y1
          lassign $rect a0 b0 a1 b1
          set cut_box($layer) [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        }
      }
      foreach layer [array names cut_box] { lappend cuts [list $layer {*}$cut_box($layer)] }
    }
  }
}

# SIGNAL WIRES ON M8 AND M9
# The top routes signals up to M7, so none are expected. Any that the database holds are
# obstructed.
set signal_shapes 0
set shape [odb::dbShape]
set wire_shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  $wire_shapes begin $wire
  while {[$wire_shapes next $shape]} {
    if {![$shape isVia]} {
      set layer [[$shape getTechLayer] getName]
      if {$layer in $strap_layers} {
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        incr signal_shapes
      }
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    set bottom [$via getBottomLayer]
    foreach layer [list [$bottom getName] [[$bottom getUpperLayer] getName] [[$via getTopLayer] getName]] {
      set rect [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$layer in $strap_layers} { lappend shapes $rect; incr signal_shapes }
      if {$layer in $cut_layers} { lappend cuts $rect; incr signal_shapes }
    }
  }
}
puts "signal shapes on M8, M9, V7 and V8: $signal_shapes"

# CELLS AND PARTITIONS ON M8 AND M9
set cell_shapes 0
set master_shapes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $master_shapes [$master getName]]} {
    set geometry [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] { lappend geometry {*}[$mpin getGeometry] }
    }
    set found {}
    foreach geometry_box $geometry {
      set layer_object [$geometry_box getTechLayer]
      if {$layer_object eq "NULL" || [$layer_object getName] ni [concat $strap_layers $cut_layers]} { continue }
      lappend found [list [$layer_object getName] [$geometry_box xMin] [$geometry_box yMin] [$geometry_box xMax] [$geometry_box yMax]]
    }
    dict set master_shapes [$master getName] $found
  }
  set found [dict get $master_shapes [$master getName]]
  if {$found eq ""} { continue }
  set transform [$inst getTransform]
  foreach entry $found {
    lassign $entry layer x0 y0 x1 y1
    set rect [odb::Rect $x0 $y0 $x1 $y1]
    $transform apply $rect
    set entry [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {$layer in $strap_layers} { lappend shapes $entry } else { lappend cuts $entry }
    incr cell_shapes
  }
}

# Block obstructions
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer ni [concat $strap_layers $cut_layers]} { continue }
  set entry [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$layer in $strap_layers} { lappend shapes $entry } else { lappend cuts $entry }
  incr cell_shapes
}
puts "cell, partition and block obstruction shapes on M8, M9, V7 and V8: $cell_shapes"

# OBSTRUCTIONS OUTSIDE THE PINS
# Each M8 and M9 shape keeps only its part outside the pin shapes of its layer. A tile wire that
# overlaps a pin of another net is a short that the pin itself shows.
proc subtract {rect cutters} {
  set pieces [list $rect]
  foreach cutter $cutters {
    lassign $cutter c0 d0 c1 d1
    set next {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$c0 >= $x1 || $c1 <= $x0 || $d0 >= $y1 || $d1 <= $y0} { lappend next $piece; continue }
      if {$y0 < $d0} { lappend next [list $x0 $y0 $x1 $d0] }
      if {$d1 < $y1} { lappend next [list $x0 $d1 $x1 $y1] }
      set low [expr {max($y0, $d0)}]
      set high [expr {min($y1, $d1)}]
      if {$x0 < $c0} { lappend next [list $x0 $low $c0 $high] }
      if {$c1 < $x1} { lappend next [list $c1 $low $x1 $high] }
    }
    set pieces $next
  }
  return $pieces
}

# Pin shapes by layer
set cutters [dict create M8 {} M9 {}]
foreach name {VDD VSS} {
  foreach rect [dict get $pin_rects $name] { dict lappend cutters [lindex $rect 0] [lrange $rect 1 end] }
}
set obstructions {}
foreach entry [lsort -unique $shapes] {
  set layer [lindex $entry 0]
  foreach piece [subtract [lrange $entry 1 end] [dict get $cutters $layer]] {
    lappend obstructions [list $layer {*}$piece]
  }
}
set obstructions [lsort -unique [concat $obstructions [lsort -unique $cuts]]]

# WRITE
proc microns {value} {
  string trimright [string trimright [format %.4f [expr {double($value) / $::dbu}]] 0] .
}

proc write_rects {output rects indent} {
  set previous ""
  foreach rect [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $rects]]] {
    lassign $rect layer x0 y0 x1 y1
    if {$layer ne $previous} { puts $output "$indent  LAYER $layer ;"; set previous $layer }
    puts $output "$indent    RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
  }
}

set input [open $stock]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input
set output [open $lef w]
set skip ""
foreach line $lines {
  if {$skip ne ""} {
    if {[regexp $skip $line]} { set skip "" }
    continue
  }

  # Supply pins
  if {[regexp {^  PIN (VDD|VSS)$} $line -> name]} {
    set skip "^  END $name\$"
    puts $output "  PIN $name"
    puts $output "    DIRECTION INOUT ;"
    puts $output "    USE [expr {$name eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $output "    PORT"
    write_rects $output [dict get $pin_rects $name] "    "
    puts $output "    END"
    puts $output "  END $name"
    continue
  }

  # Stock obstructions below M8, then M8 to V8
  if {$line eq "  OBS"} {
    set skip {^  END$}
    puts $output $line
    set layer ""
    foreach stock_line [lrange $lines [expr {[lsearch -exact $lines $line] + 1}] end] {
      if {$stock_line eq "  END"} { break }
      regexp {^\s*LAYER (\S+) ;} $stock_line -> layer
      if {$layer ni $strap_layers} { puts $output $stock_line }
    }
    write_rects $output $obstructions "  "
    puts $output "  END"
    continue
  }
  puts $output $line
}
close $output
file delete $stock

# REPORT
foreach name {VDD VSS} {
  foreach layer $strap_layers {
    puts [format "pin %s %s: %d shapes" $name $layer [llength [lsearch -all -index 0 [dict get $pin_rects $name] $layer]]]
  }
}
foreach layer [concat $strap_layers $cut_layers] {
  puts [format "obstruction %s: %d shapes" $layer [llength [lsearch -all -index 0 $obstructions $layer]]]
}
puts "abstract $lef"
