# OUTLINE
# The collector stands east of the four lanes and spans their height: lanes of 62.1 um at a pitch
# of 69.12 um in the top, so the die is 3 * 69.12 + 62.1 um tall. Its width follows from the area at
# the collector's utilization target of 62%. The area is the synthesized cells grown by the factors
# that release 1.3's routed collector measured, and the macros: 7,304.0 um2 of cells and taps on the
# globally routed layout and 7,347.6 um2 on the final one, for 5,762.5 um2 synthesized. The core
# width is the one on the macro grid that puts the final layout nearest the target, and both layouts
# must then lie within one point of it (61% to 63%). The specification bounds the die width at 123.2
# to 126.2 um. The width is taken from each band's logic channel between its macros A and B: the
# bands, the input strips and the pin edges keep their places and sizes. The first outline
# (127.44 um) was sized from routed areas that still held hold cells which the routed repair later
# showed unneeded, and its layouts read 60.51% and 60.64%.
set utilization 0.62
set tolerance 0.01
set growth_groute [expr {7304.0 / 5762.5}]
set growth_final [expr {7347.6 / 5762.5}]
set least_die_width 123.2
set most_die_width 126.2
set die_height [expr {3 * $lane_pitch + $lane_height}]
set core_height [expr {$die_height - 2 * $margin}]
set cells [cell_area cells]
set buffers [cell_area macros]
set core_width [snap_near [expr {($cells * $growth_final + $buffers) / $utilization / $core_height}] $macro_grid_x]
set die_width [expr {$core_width + 2 * $margin}]
foreach stage {groute final} {
  set expected [expr {($cells * [set growth_$stage] + $buffers) / $core_width / $core_height}]
  puts [format "collector utilization expected on the %s layout: %.2f%%" $stage [expr {100 * $expected}]]
  if {abs($expected - $utilization) > $tolerance} {
    error [format "collector core width %.3f um gives %.2f%% on the %s layout, outside %.0f%% within one point" \
      $core_width [expr {100 * $expected}] $stage [expr {100 * $utilization}]]
  }
}
if {$die_width < $least_die_width - 1e-6 || $die_width > $most_die_width + 1e-6} {
  error [format "collector die width %.3f um lies outside %.1f to %.1f um" $die_width $least_die_width $most_die_width]
}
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
