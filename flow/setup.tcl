# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set level $::env(LEVEL)
set top $::env(TOP)
set build $::env(BUILD)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source tools/layout_hooks.tcl

# MACROS OF THE LEVEL
# The top sees each partition as one block, through the abstract and the timing view that the
# partition's placed database gave.
set macro_masters [dict get {lane fakeregfile_128x64 collector fakeram7_64x256 top {ewu_lane ewu_collector}} $level]
set partition_views [dict create \
  ewu_lane      [list build/lane/views/ewu_lane.lef build/lane/views/ewu_lane_slow.lib] \
  ewu_collector [list build/collector/views/ewu_collector.lef build/collector/views/ewu_collector_slow.lib]]

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macro_masters {
  if {[dict exists $partition_views $master]} {
    read_lef [lindex [dict get $partition_views $master] 0]
  } else {
    read_lef $platform/lef/$master.lef
  }
}

# TIMING VIEWS
# Placement times the slow corner alone. The clock tree and routing stages repair at the slow and
# fast corners together (timing_corners set before this file is sourced). The partitions' views are
# written one corner a session, since a session with several corners gives every view the slow
# clock-to-output. The macros have a typical view alone, which serves every corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {![info exists timing_corners]} { set timing_corners [list $corner] }
if {[llength $timing_corners] > 1} { define_corners {*}$timing_corners }
foreach view_corner $timing_corners {
  set process [dict get {slow SS typical TT fast FF} $view_corner]
  set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $view_corner] : {}}]
  foreach vt {LVT SLVT} {
    read_liberty {*}$corner_option $nldm/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $nldm/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $nldm/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $nldm/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $nldm/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach master $macro_masters {
    if {[dict exists $partition_views $master]} {
      set view [lindex [dict get $partition_views $master] 1]
      read_liberty {*}$corner_option [string map [list _slow.lib _$view_corner.lib] $view]
    } else {
      read_liberty {*}$corner_option $nldm/$master.lib
    }
  }
}

# CELLS KEPT OUT
# The fractional drives are the ones that the platform bars from layout, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# The hold cells are freed for hold repair alone, where one of them takes the place of several
# buffers.
proc with_hold_cells {script} {
  set cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  unset_dont_use $cells
  uplevel 1 $script
  set_dont_use $cells
}

proc read_constraints {} {
  foreach file $::env(SDC_FILES) { read_sdc $file }
  source $::platform/setRC.tcl
}

# GRIDS
# Macro origins sit on a multiple of 2.16 um vertically, where rows (0.27 um) and M4 tracks
# (0.048 um) meet, so that every macro pin lies on a track. Horizontally 0.432 um serves sites
# (0.054 um) and M5 tracks (0.048 um).
set row_height 0.27
set site_width 0.054
set macro_grid_x 0.432
set macro_grid_y 2.16

# Partitions keep 2.16 um between core and die on every side, so that their M6 supply straps end
# clear of the signal pins on the die edge.
set margin 2.16

# LANE STACK
# The four lanes stack north to south at a pitch of 69.12 um (a multiple of the partition grid of
# the top), and the collector spans the stack, so the lane's height is shared by all three levels.
set lane_rows 214
set lane_height [expr {$lane_rows * $row_height + 2 * $margin}]
set lane_pitch 69.12

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc snap_near {value grid} { expr {round($value / $grid) * $grid} }

# AREAS OF THE NETLIST
proc cell_area {{kind cells}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] != ($kind eq "macros")} { continue }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc place_block {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Keeps the cells whose names match the patterns inside a box (INCLUSIVE: other cells may enter).
proc make_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} { $group addInst $inst; incr count; break }
    }
  }
  puts [format "region %s (%s) um: %d cells" $name [join [lmap v $box {format %.3f $v}] " "] $count]
  return $count
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  return $names
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc report_unrouted_nets {} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} { incr unrouted; puts "unrouted net [$net getName]" }
  }
  puts "unrouted nets: $unrouted"
}
