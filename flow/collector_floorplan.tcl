# OUTLINE
# The collector stands east of the four lanes and spans their height: lanes of 62.1 um at a pitch
# of 69.12 um in the top, so the die is 3 * 69.12 + 62.1 um tall. Its width follows from the area:
# the macros and the synthesized cells at 62% once they have grown by 35%, as the routed collector
# measured them (scan flops, port buffers, taps, repair, the clock tree and hold repair: 7,794 um2 of
# cells for 5,763 um2 synthesized).
set utilization 0.62
set growth 1.35
set die_height [expr {3 * $lane_pitch + $lane_height}]
set core_height [expr {$die_height - 2 * $margin}]
set cells [cell_area cells]
set buffers [cell_area macros]
set core_width [snap_up [expr {($cells * $growth + $buffers) / $utilization / $core_height}] $macro_grid_x]
set die_width [expr {$core_width + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "collector cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, %.1f%% as synthesized" \
  $cells $buffers $core_width $core_height [expr {100 * ($cells + $buffers) / $core_width / $core_height}]]

# LANE BANDS
# Band i faces lane i (lane 0 north) and sits at the bottom of that lane's slot. Its macro A stands
# at the west edge, mirrored so that its pins face east, and B at the east edge, so both pin edges
# face the band's logic channel between them. The rows between bands are 22 um tall.
set macro_halo 0.54
if {[llength [macros]] != 8} { error "expected eight collector macros, found [llength [macros]]" }
set band_bottom {}
for {set lane 0} {$lane < 4} {incr lane} {
  set slot_bottom [expr {(3 - $lane) * $lane_pitch}]
  set y [snap_up [expr {max($slot_bottom, $margin)}] $macro_grid_y]
  lappend band_bottom $y
  set a [find_instance "u_ram_a$lane.u_macro"]
  set b [find_instance "u_ram_b$lane.u_macro"]
  set width [ord::dbu_to_microns [[$b getMaster] getWidth]]
  place_block $a [snap_up $margin $macro_grid_x] $y MY
  place_block $b [snap_down [expr {$die_width - $margin - $width}] $macro_grid_x] $y R0
}
set band_height [ord::dbu_to_microns [[[find_instance u_ram_a0.u_macro] getMaster] getHeight]]

# BAND INPUT STRIPS
# A lane's inputs enter at the west edge and cross macro A on M6. Left free, the port buffers of the
# pins away from the band's middle took the rows beside the macro's corners, and their wires ran up
# to 35 um north or south over the macro, where the macro grid leaves M5 few tracks. A strip just
# east of macro A, over the band's height, keeps each buffer level with its pin.
set strip_width 2.16
for {set lane 0} {$lane < 4} {incr lane} {
  set bottom [lindex $band_bottom $lane]
  set west [expr {[ord::dbu_to_microns [[[find_instance "u_ram_a$lane.u_macro"] getBBox] xMax]] + $macro_halo}]
  make_region band_inputs_$lane [list $west $bottom [expr {$west + $strip_width}] [expr {$bottom + $band_height}]] {}
}
puts [format "collector logic channel %.3f um wide" [expr {$core_width - 2 * [ord::dbu_to_microns [[[find_instance u_ram_a0.u_macro] getMaster] getWidth]]}]]

# PINS
# Each lane's half-beats, credit and hold enter at the west edge at the height of that lane's band,
# and cross macro A on M6 to the channel. The east beats leave from the east skid register, which
# sits in the rows between bands 1 and 2 where the four bands' reads meet, so their pins take the
# middle of the east edge. Clock, reset and test pins enter in the channel between lanes 1 and 2,
# where the collector's clock runs at the top.
set pin_layers_horizontal {M6}
set pin_layers_vertical {M5}
set lane_pins {{} {} {} {}}
foreach name [port_names {in_*}] {
  if {[regexp {^in_data\[(\d+)\]$} $name -> bit]} {
    set lane [expr {$bit / 256}]
  } elseif {[regexp {^in_count\[(\d+)\]$} $name -> bit]} {
    set lane [expr {$bit / 3}]
  } elseif {[regexp {^in_\w+\[(\d+)\]$} $name -> bit]} {
    set lane $bit
  } else {
    error "no lane for port $name"
  }
  lset lane_pins $lane [concat [lindex $lane_pins $lane] [list $name]]
}
for {set lane 0} {$lane < 4} {incr lane} {
  set bottom [lindex $band_bottom $lane]
  set_io_pin_constraint -pin_names [lindex $lane_pins $lane] -region left:$bottom-[expr {$bottom + $band_height}]
}
set channel_bottom [expr {$lane_pitch + $lane_height}]
set_io_pin_constraint -pin_names [port_names {clk rst_n scan_* test_mode}] \
  -region left:$channel_bottom-[expr {2 * $lane_pitch}]
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names [port_names {east_*}] -region right:[expr {$middle - 36.0}]-[expr {$middle + 36.0}]
