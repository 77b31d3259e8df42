# OUTLINE
# Four lanes stack north to south in the top's 3:2 die, so the lane's height is set there (214 rows)
# and its width follows from the area at the lane's utilization target of 63%. The area is the
# synthesized cells grown by the factors that release 1.3's routed lane measured, and the banks:
# 7,387.8 um2 of cells and taps on the globally routed layout and 7,512.2 um2 on the final one, for
# 6,306.2 um2 synthesized. The core width is the one on the macro grid that puts the final layout
# nearest the target, and both layouts must then lie within one point of it (62% to 64%). The
# specification bounds the die width at 284.0 to 288.6 um. The width is taken from the logic between
# the stream heads and the output register: the bank row, the regions and the pin edges keep their
# places and sizes. The first outline (294.624 um) was sized from routed areas that still held hold
# cells which the routed repair later showed unneeded, and its layouts read 60.79% and 61.53%.
set utilization 0.63
set tolerance 0.01
set growth_groute [expr {7387.8 / 6306.2}]
set growth_final [expr {7512.2 / 6306.2}]
set least_die_width 284.0
set most_die_width 288.6
set core_height [expr {$lane_rows * $row_height}]
set cells [cell_area cells]
set banks [cell_area macros]
set core_width [snap_near [expr {($cells * $growth_final + $banks) / $utilization / $core_height}] $macro_grid_x]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
foreach stage {groute final} {
  set expected [expr {($cells * [set growth_$stage] + $banks) / $core_width / $core_height}]
  puts [format "lane utilization expected on the %s layout: %.2f%%" $stage [expr {100 * $expected}]]
  if {abs($expected - $utilization) > $tolerance} {
    error [format "lane core width %.3f um gives %.2f%% on the %s layout, outside %.0f%% within one point" \
      $core_width [expr {100 * $expected}] $stage [expr {100 * $utilization}]]
  }
}
if {$die_width < $least_die_width - 1e-6 || $die_width > $most_die_width + 1e-6} {
  error [format "lane die width %.3f um lies outside %.1f to %.1f um" $die_width $least_die_width $most_die_width]
}
# The regions below keep the widths that they had at RTL freeze, sized with the growth of 1.23 that
# the first routed lane measured.
set growth 1.23
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "lane cells %.1f um2, banks %.1f um2, core %.3f x %.3f um, %.1f%% as synthesized" \
  $cells $banks $core_width $core_height [expr {100 * ($cells + $banks) / $core_width / $core_height}]]

# BUFFER BANKS
# The ten banks stand upright along the south edge of the west half, in facing pairs (u0 u1, u2 u3,
# v0 v1, v2 v3, m0 m1). The west bank of each pair is mirrored (MY) so that both pin edges face the
# channel between them. Banks are mirrored and never rotated, because their pins are on M4 along
# one edge. The strip west of the row holds the lane input register, and the rows above the row carry
# the write data east over the banks and the read data east to the stream heads.
# Each pin channel holds the escapes of two facing banks' pins on M3 and M5.
set macro_halo 0.54
set pin_channel [snap_up [expr {11.88 + 2 * $macro_halo}] $macro_grid_x]
set input_strip [snap_up 14.04 $macro_grid_x]
# The banks' pins are 24 nm wide at the pin edge. An unturned bank whose edge lies on the M5 grid
# has an M5 track inside every pin, and the router then left some 350 M4 faults along each such
# edge. Moved 32 nm east, as the mirrored banks' pins fall, they route clean.
set pin_offset 0.032
set pairs {}
foreach stream {u u v v m} bank {{0 1} {2 3} {0 1} {2 3} {0 1}} {
  set pair {}
  foreach index $bank { lappend pair [find_instance "u_buffer_$stream.u_rf$index.u_macro"] }
  lappend pairs $pair
}
if {[llength [macros]] != 10} { error "expected ten buffer banks, found [llength [macros]]" }

set x [expr {$margin + $input_strip}]
set y [snap_up $margin $macro_grid_y]
foreach pair $pairs {
  lassign $pair west east
  set width [ord::dbu_to_microns [[$west getMaster] getWidth]]
  place_block $west $x $y MY
  set x [snap_up [expr {$x + $width + $pin_channel}] $macro_grid_x]
  place_block $east [expr {$x + $pin_offset}] $y R0
  set x [snap_up [expr {$x + $width}] $macro_grid_x]
}
set row_end $x
puts [format "lane bank row ends at x = %.3f um of %.3f" $row_end $die_width]

# REGIONS
# The lane input register stays in the strip west of the bank row, beside the write bus pins. Left
# free, the placer pulls it east towards the banks, and the 640 pin wires then cross the u banks on
# M6, the only horizontal layer over them.
set bank_edges [lmap inst [macros] {ord::dbu_to_microns [[$inst getBBox] xMin]}]
set first_bank_x [lindex [lsort -real $bank_edges] 0]
make_region input_strip [list $margin $margin [expr {$first_bank_x - $macro_halo}] [expr {$die_height - $margin}]] \
  {u_input.*}

# The stream heads stand together just east of the bank row, so that only the banks' read data
# crosses the row to them (the 640 bits of the plan). Left free, the heads spread over the row and
# their queue outputs (512 bits each) fill M6 over the banks.
set head_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "u_buffer_?.u_head.*" [$inst getName]]} {
    set master [$inst getMaster]
    set head_area [expr {$head_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set head_utilization 0.80
set head_width [snap_up [expr {$head_area * $growth / $head_utilization / $core_height}] $macro_grid_x]
make_region heads [list [expr {$row_end + $macro_halo}] $margin [expr {$row_end + $macro_halo + $head_width}] [expr {$die_height - $margin}]] \
  {u_buffer_?.u_head.*}

# The compactor and the output register stand at the east edge, beside the collector's pins, so
# that the merge lies between them and the heads and the operators take the rows above the banks.
# Left free, the placer at times took the output register over the banks instead, and the heads'
# outputs then crossed it twice.
set output_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "u_output.*" [$inst getName]] || [string match "u_compactor.*" [$inst getName]]} {
    set master [$inst getMaster]
    set output_area [expr {$output_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set output_width [snap_up [expr {$output_area * $growth / $head_utilization / $core_height}] $macro_grid_x]
make_region output [list [expr {$die_width - $margin - $output_width}] $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  {u_output.* u_compactor.*}

# PINS
# The west edge faces the ingress: each stream's write bus and credits in its own third (u north,
# v middle, mask south, as the top's west strip orders them), clock and reset at the middle, and
# the test pins at the south end. The east edge faces the collector band of this lane.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set third [expr {$die_height / 3.0}]
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names [port_names {in_u_* u_credit* u_row_credit}] -region left:[expr {2 * $third}]-$die_height
set_io_pin_constraint -pin_names [port_names {in_v_* v_credit* v_row_credit}] -region left:$third-[expr {2 * $third}]
set_io_pin_constraint -pin_names [port_names {in_m_* m_credit* m_row_credit}] -region left:4.32-$third
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region left:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] -region left:0-4.32
set_io_pin_constraint -pin_names [port_names {out_*}] -region right:*
