# VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build $::env(BUILD)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [dict get {
  lane      {fakeregfile_128x64.lef}
  collector {fakeram7_64x256.lef}
  top       {build/lane/views/ewu_lane.lef build/collector/views/ewu_collector.lef}
} $level] {
  read_lef [expr {[file exists $lef] ? $lef : "$platform/lef/$lef"}]
}
read_def $build/final.def

# VIA RESISTANCE
# The technology LEF gives the cut layers none; the kit's values stand in the platform's RC script,
# in kilohms a cut.
set vias 0
set rc_script [open $platform/setRC.tcl]
foreach line [split [read $rc_script] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $rc_script
if {$vias != 8} { error "$platform/setRC.tcl: $vias via resistances read, 8 expected" }

# EXTRACTION
# Couplings are kept, each on the nodes where the extractor puts them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
