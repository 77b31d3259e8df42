lassign $argv level out_dir
set flavours [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# LIBRARIES
# The first library sets the units (ps, fF); the macros' views come last.
set libraries {}
foreach vt $flavours {
  lappend libraries $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
switch $level {
  lane      { lappend libraries $nldm/fakeregfile_128x64.lib }
  collector { lappend libraries $nldm/fakeram7_64x256.lib }
  top       {}
  default   { error "unknown level $level" }
}
read_liberty {*}$libraries
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flavours {
  set tag [dict get {LVT L RVT R SLVT SL} $vt]
  read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# CELLS KEPT OUT
# DFFHQx4 has no scan twin, and scan flops come in only at scan insertion. The fractional drives are
# the ones that the platform bars from layout.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# REGISTERS
# Registers keep their names and polarity, so that the sign-off comparison with the RTL pairs them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_gates -where_needed
set_thread_count 4

# HIERARCHY
# The lane keeps the names of its main blocks on their gates, so that the floor plan can hold the
# stream heads east of the bank row. Optimization still crosses the kept borders.
if {$level eq "lane"} {
  set_keep_hierarchy -across ewu_lane_input ewu_buf_head ewu_merge ewu_op_unit ewu_compactor ewu_lane_output
}

# SOURCES
set common [concat rtl/ewu_pkg.sv [lsort [glob rtl/common/*.sv]]]
switch $level {
  lane {
    read_rtl -top ewu_lane {*}$common {*}[lsort [glob rtl/lane/*.sv]]
  }
  collector {
    read_rtl -top ewu_collector {*}$common {*}[lsort [glob rtl/collector/*.sv]]
  }
  top {
    # The partitions stay instances. Until their own views exist they are timed by the stand-in of
    # the black box, whose inputs are due at 0.6 of the period and whose outputs leave at 0.4, the
    # same shares as the partitions' port budgets.
    set sources [concat $common [lsort [glob rtl/top/*.sv]]]
    set boxes {}
    foreach {name folder} {ewu_lane lane ewu_collector collector} {
      set view build/$folder/views/${name}_slow.lib
      if {[file exists $view]} {
        read_liberty $view
      } else {
        lappend boxes -blackbox $name
        lappend sources {*}[lsort [glob rtl/$folder/*.sv]]
      }
    }
    read_rtl -top ewu {*}$boxes {*}$sources
  }
}

# CONSTRAINTS
if {$level eq "top"} {
  set constraints {constraints/ewu_func.sdc constraints/ewu_flow.sdc}
} else {
  set constraints [list constraints/ewu_${level}_func.sdc]
}
foreach file $constraints { read_sdc -read_dir /opt/signoff $file }

# BUILD
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages -removed $out_dir/removed.tsv

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
write_netlist -flat -paths $out_dir/synth.v
