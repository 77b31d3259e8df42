# PICTURE AROUND THE CHANGE
# Drawn by OpenROAD from the ECO lane's DEF, with the new cells of one operator unit highlighted
# and the view cut to a window around them.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set unit $::env(PICTURE_UNIT)
set margin [expr {int(6.0 * $dbu)}]
set box {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $unit.*eco_* $name]} { continue }
  select -type Inst -name $name -highlight 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { select -type Net -name [$net getName] -highlight 1 }
  }
  set cell [$inst getBBox]
  set corners [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  if {$box eq ""} { set box $corners; continue }
  set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
    [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
}
if {$box eq ""} { error "no new cell in $unit" }
set area [lmap value [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
  [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]] { expr {double($value) / $dbu} }]
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M2 M3 M4 M5 M6 V1 V2 V3 V4 V5} { gui::set_display_controls "Layers/$layer" visible false }
gui::clear_selections
save_image -area $area -width 1200 $::env(PICTURE_PNG)
exit
