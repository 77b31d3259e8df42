# PARTITIONS
set block [ord::get_db_block]
set lane_master [[ord::get_db] findMaster ewu_lane]
set collector_master [[ord::get_db] findMaster ewu_collector]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set collector_width [ord::dbu_to_microns [$collector_master getWidth]]
set collector_height [ord::dbu_to_microns [$collector_master getHeight]]

# Partition origins sit on a multiple of 1.728 um across and 8.64 um up, where the sites, rows and
# the M2 to M7 tracks of the top and of the partitions meet, so each partition's pins and rows stay on
# the top's grid.
set partition_grid_x 1.728
set partition_grid_y 8.64
set stack_height [expr {3 * $lane_pitch + $lane_height}]
if {abs($collector_height - $stack_height) > 0.01} {
  error "collector height $collector_height um differs from the lane stack's $stack_height um"
}

# OUTLINE
# The specification fixes the die at RTL freeze: a 3:2 rectangle of 463.32 x 308.88 um, long side
# west to east. The partitions inside it take their widths from their utilization targets, and the
# width that they leave goes to the west strip, which carries the 1,280-bit ingress fan-out, most of
# the top's hold cells and, in release 1.3, its only global-route overflow. West to east: the west
# strip for the ingress, ring, reset and test logic, the four lanes, a channel of at least 4.32 um,
# the collector and an east strip of at least the 5.832 um that held the east port buffers in
# release 1.3, where it routed clean. Origins stay on the partition grid, so the collector is set
# back from the east strip and the lanes from the collector, each snapped down. The margin of height
# left over by the stack is split between the north and south strips.
# At RTL freeze the die was derived from the partitions; the west strip was first 24 um, and its
# global route overflowed on M3, M5 and M7 where the broadcast write buses run the height of the die
# beside the lanes' pins, so it was made 31.104 um, the least that it may now be.
set die_width 463.32
set die_height 308.88
set least_east_strip 5.832
set least_channel 4.32
set least_west_strip 31.104
set collector_x [snap_down [expr {$die_width - $least_east_strip - $collector_width}] $partition_grid_x]
set lane_x [snap_down [expr {$collector_x - $least_channel - $lane_width}] $partition_grid_x]
if {$lane_x < $least_west_strip - 1e-6} {
  error [format "west strip %.3f um is narrower than %.3f um" $lane_x $least_west_strip]
}
if {$stack_height + 2 * $partition_grid_y > $die_height + 1e-6} {
  error [format "lane stack of %.3f um leaves less than %.2f um north and south" $stack_height $partition_grid_y]
}
set stack_y [snap_near [expr {($die_height - $stack_height) / 2.0}] $partition_grid_y]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "top die %.3f x %.3f um, west strip %.3f um, east strip %.3f um, south %.3f um, north %.3f um" \
  $die_width $die_height $lane_x [expr {$die_width - $collector_x - $collector_width}] \
  $stack_y [expr {$die_height - $stack_y - $stack_height}]]

# LANES AND COLLECTOR
# Lane 0 is north. Each lane's write bus enters at its west edge from the west strip, and its
# half-beats leave at its east edge straight into the collector band at the same height.
set macro_halo 0.54
for {set lane 0} {$lane < 4} {incr lane} {
  place_block [find_instance u_lane$lane] $lane_x [expr {$stack_y + (3 - $lane) * $lane_pitch}] R0
}
place_block [find_instance u_collector] $collector_x $stack_y R0
puts [format "lane channels %.3f um, lane to collector %.3f um" [expr {$lane_pitch - $lane_height}] \
  [expr {$collector_x - $lane_x - $lane_width}]]

# PINS
# West pins are grouped by stream, u in the north third, v in the middle and the mask in the south
# third, each beside its own skid register and gearbox, so only the three write buses run the height
# of the west strip. Clock and reset enter at the middle of the west edge. The ring enters at the
# north edge and leaves at the south edge, where the test pins and most chain ports are too.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set third [expr {$die_height / 3.0}]
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names [port_names {west_u_*}] -region left:[expr {2 * $third}]-$die_height
set_io_pin_constraint -pin_names [port_names {west_v_*}] -region left:$third-[expr {2 * $third}]
set_io_pin_constraint -pin_names [port_names {west_m_*}] -region left:0-$third
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region left:[expr {$middle - 2.0}]-[expr {$middle + 2.0}]
set_io_pin_constraint -pin_names [port_names {ring_clk ring_rst_n ring_in*}] -region top:*
set south_bits {16 17 18 19 20}
set south_pins [concat [port_names {ring_out* scan_en test_mode}] \
  [lmap bit $south_bits {format "scan_in\[%d\]" $bit}] [lmap bit $south_bits {format "scan_out\[%d\]" $bit}]]
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# LANE CHAIN PORTS
# The chains of each lane enter and leave at the west edge, beside the lane's own scan pins at its
# south end. From the south edge, lane 0's chain ports ran 229 um and missed the 476 ps port delay
# by up to 81 ps, and lane 2's, 86 um away, by 9 ps once routed.
foreach lane {0 1 2 3} {
  set names {}
  for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set bottom [expr {$stack_y + (3 - $lane) * $lane_pitch}]
  set_io_pin_constraint -pin_names $names -region left:$bottom-[expr {$bottom + 4.32}]
}
set_io_pin_constraint -pin_names [port_names {east_*}] -region right:*
