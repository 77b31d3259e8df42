set_thread_count 4
set started [clock milliseconds]

# RUN
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
if {$mode ni {func shift}} { error "mode $mode is neither func nor shift" }
if {$corner ni {slow fast}} { error "corner $corner is neither slow nor fast" }
if {$clocks ni {propagated ideal}} { error "clocks $clocks are neither propagated nor ideal" }
set process [dict get {slow SS fast FF} $corner]

# LEVELS AND PARTITIONS
set modules {top ewu lane ewu_lane collector ewu_collector}
set partitions {u_lane0 lane u_lane1 lane u_lane2 lane u_lane3 lane u_collector collector}
set macro_masters {fakeregfile_128x64 fakeram7_64x256}

# INPUTS
set inputs {}
foreach level {lane collector top} {
  dict set inputs netlist_$level $::env(FLAT_NETLIST_$level)
  dict set inputs spef_$level $::env(FLAT_SPEF_$level)
}
set sdc_files [list constraints/mode_$mode.sdc constraints/ewu_$mode.sdc]
foreach file [concat [dict values $inputs] $sdc_files] {
  if {![file isfile $file]} { error "missing input $file" }
}

file mkdir $out
foreach report [glob -nocomplain -directory $out *.rpt] { file delete $report }

# LIBRARIES
# The macros have a typical view alone, which serves both corners.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
  lappend libraries $nldm/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  lappend libraries $nldm/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  lappend libraries $nldm/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  lappend libraries $nldm/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  lappend libraries $nldm/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach master $macro_masters { lappend libraries $nldm/$master.lib }
foreach library $libraries { read_liberty $library }

# NETLISTS
# The hierarchy is kept, so that each partition's parasitics can be read at its instance, nets that
# leave it by a port included.
foreach level {lane collector top} { read_verilog [dict get $inputs netlist_$level] }
link_design -hier ewu

set hierarchy [lsort [lmap cell [get_cells -hierarchical -filter "is_hierarchical == 1" *] {get_full_name $cell}]]
if {$hierarchy ne [lsort [dict keys $partitions]]} { error "hierarchical instances $hierarchy, expected [dict keys $partitions]" }
dict for {instance level} $partitions {
  set module [get_property [get_cells $instance] ref_name]
  if {$module ne [dict get $modules $level]} { error "$instance is $module, expected [dict get $modules $level]" }
}

# PARASITICS
# A SPEF written for another module would annotate only the nets whose names happen to match, so
# each file's design name is checked against the level first.
proc spef_design {path} {
  set input [open $path]
  set design ""
  for {set line 0} {$line < 100 && [gets $input text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} { break }
  }
  close $input
  return $design
}

dict for {level module} $modules {
  set design [spef_design [dict get $inputs spef_$level]]
  if {$design ne $module} { error "[dict get $inputs spef_$level] describes '$design', expected $module" }
}
read_spef [dict get $inputs spef_top]
dict for {instance level} $partitions {
  read_spef -path $instance [dict get $inputs spef_$level]
}

# CONSTRAINTS
# The SDCs measure their port delays from the registers' mean clock arrival once clock_tree_built is
# set; with ideal clocks they count from the clock edge.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
foreach file $sdc_files { read_sdc $file }
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# DERATES
# Sign-off's derates are set here again, so that the figures do not rest on the SDC for them. The
# macros have a typical view alone, so they take twice the derate of the cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach master $macro_masters {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# REPORT FILES
proc write_report {name sections} {
  set output [open $::out/$name.rpt w]
  foreach {title text} $sections {
    puts $output "== $title =="
    puts $output [string trimright $text]
  }
  puts $output "== end =="
  close $output
}

proc captured {command} {
  with_output_to_variable text { uplevel #0 $command }
  return $text
}

proc level_of {name} {
  set head [lindex [split $name /] 0]
  expr {[dict exists $::partitions $head] && [string first / $name] > 0 ? $head : "top"}
}

proc ps {value} { format %.2f $value }

# SLACK
set summary ""
foreach {side kind} {max setup min hold} {
  append summary [format "%s_wns_ps %s\n" $kind [ps [worst_slack -$side]]]
  append summary [format "%s_tns_ps %s\n" $kind [ps [total_negative_slack -$side]]]
  append summary [format "%s_violations %d\n" $kind [sta::endpoint_violation_count $side]]
}
write_report slack [list \
  summary $summary \
  "check types" [captured {report_check_types -max_delay -min_delay -recovery -removal -clock_gating_setup -clock_gating_hold -digits 2}]]
puts $summary

# CORE OUTPUT GROUPS
# The worst hold slack of each port group that the top's routed repair pads; flow/port_offsets.tcl
# writes the top's own figures for the same groups.
source flow/port_groups.tcl
write_report ports [list "core output groups" [port_group_slacks] "core output ports" [port_slacks]]

# WORST PATHS
set path_options {-endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {capacitance slew fanout} -digits 2}
write_report setup_paths [list "setup paths" [captured "report_checks -path_delay max -group_path_count 20 $path_options"]]
write_report hold_paths [list "hold paths" [captured "report_checks -path_delay min -group_path_count 20 $path_options"]]

# PATHS ACROSS PARTITION BOUNDARIES
# Each partition's ports but its clock, so that a path counts when it enters or leaves any partition.
set boundary_pins {}
set table [format "%-12s %10s %10s  %s\n" instance setup_ps hold_ps "worst setup path; worst hold path"]
dict for {instance level} $partitions {
  set pins [lmap pin [get_pins $instance/*] {expr {[get_property $pin name] eq "clk" ? [continue] : $pin}}]
  set boundary_pins [concat $boundary_pins $pins]
  set row [list $instance]
  set ends {}
  foreach side {max min} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    if {$worst eq ""} {
      lappend row none
      lappend ends "no path"
    } else {
      lappend row [ps [get_property $worst slack]]
      lappend ends "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
    }
  }
  append table [format "%-12s %10s %10s  %s\n" {*}$row [join $ends "; "]]
}
write_report boundary [list \
  "boundary slack" $table \
  "boundary setup paths" [captured "report_checks -path_delay max -through \$::boundary_pins -group_path_count 20 $path_options"] \
  "boundary hold paths" [captured "report_checks -path_delay min -through \$::boundary_pins -group_path_count 20 $path_options"]]

# CLOCK ARRIVAL AT REGISTERS BY LEVEL
# Early and late arrival of the rising edge at each register's clock pin, derates included; a
# register's arrival is the midpoint of the two, and each level's mean is compared with the top's.
set columns [format "%-9s %-12s %-9s %6s %9s %9s %9s %9s %9s\n" \
  clock level kind pins early_min late_max mean spread vs_top]
set latency $columns
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$clocks eq "ideal"} {
    append latency [format "%-9s ideal\n" $name]
    continue
  }
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set cell [get_property $pin instance]
    set kind [expr {[get_property $cell is_memory] ? "macros" : "registers"}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict lappend arrivals "[level_of [get_full_name $pin]] $kind" [list $early $late]
  }
  set top_mean ""
  foreach level [concat top [dict keys $partitions]] {
    foreach kind {registers macros} {
      if {![dict exists $arrivals "$level $kind"]} { continue }
      set pairs [dict get $arrivals "$level $kind"]
      set earliest [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
      set latest [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
      set mean [expr {[tcl::mathop::+ {*}[lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]] / [llength $pairs]}]
      if {$level eq "top" && $kind eq "registers"} { set top_mean $mean }
      set offset none
      if {$top_mean ne ""} { set offset [ps [expr {$mean - $top_mean}]] }
      append latency [format "%-9s %-12s %-9s %6d %9s %9s %9s %9s %9s\n" $name $level $kind [llength $pairs] \
        [ps $earliest] [ps $latest] [ps $mean] [ps [expr {$latest - $earliest}]] $offset]
    }
  }
}
# With ideal clocks the timer still prints the latency of the unbuffered clock nets, which no path
# uses, so those reports are left out.
if {$clocks eq "ideal"} {
  set clock_reports [lrepeat 3 "ideal clocks, not measured"]
} else {
  set clock_reports [list [captured {report_clock_latency -digits 2}] \
    [captured {report_clock_skew -setup -digits 2}] [captured {report_clock_skew -hold -digits 2}]]
}
write_report clocks [list \
  "register clock arrival" $latency \
  "clock latency" [lindex $clock_reports 0] \
  "clock skew setup" [lindex $clock_reports 1] \
  "clock skew hold" [lindex $clock_reports 2]]

# CONSTRAINT CHECKS
write_report check_setup [list check_setup [captured {check_setup -verbose}]]

# PARASITIC ANNOTATION
# A driver whose net has no load has nothing to time, so only loaded drivers without parasitics count.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set counts {}
foreach level [concat top [dict keys $partitions]] { dict set counts $level {0 0} }
set missing {}
set list_kind ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set list_kind [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  if {$list_kind ne "whole" || ![regexp {^\s+(\S.*)$} $line -> name]} { continue }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { set driver [get_ports -quiet $name] }
  if {[llength $driver] != 1} { error "unannotated driver $name is not found again" }
  set net [get_property $driver net]
  set loads [expr {$net in {"" NULL} ? 0 : [llength [sta::net_load_pins $net]]}]
  set level [level_of $name]
  lassign [dict get $counts $level] loaded unloaded
  if {$loads > 0} {
    incr loaded
    lappend missing "$name $loads"
  } else {
    incr unloaded
  }
  dict set counts $level [list $loaded $unloaded]
}
set table [format "%-12s %8s %8s\n" level loaded unloaded]
set total_loaded 0
set total_unloaded 0
dict for {level pair} $counts {
  append table [format "%-12s %8d %8d\n" $level {*}$pair]
  incr total_loaded [lindex $pair 0]
  incr total_unloaded [lindex $pair 1]
}
append table [format "%-12s %8d %8d\n" total $total_loaded $total_unloaded]
write_report parasitics [list \
  annotation [join [lsearch -all -inline -regexp [split $annotation "\n"] {^Found }] "\n"] \
  "unannotated drivers" $table \
  "unannotated loaded drivers" [expr {[llength $missing] ? [join $missing "\n"] : "none"}]]

# DESIGN AND INPUTS
# Cells without a timing model are listed by master, so that a missing library shows.
set untimed {}
set leaves 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  incr leaves
  if {[get_property $cell liberty_cell] in {"" NULL}} { dict incr untimed [get_property $cell ref_name] }
}
set design [format "leaf_instances %d\nregisters %d\nmemories %d\n" $leaves \
  [llength [all_registers -edge_triggered]] [llength [get_cells -hierarchical -filter "is_memory == 1" *]]]
dict for {master count} $untimed { append design "untimed $master $count\n" }

set files ""
dict for {key path} $inputs {
  append files [format "%s %s %s\n" $key [lindex [exec sha256sum $path] 0] $path]
}
foreach file $sdc_files {
  append files [format "sdc %s %s\n" [lindex [exec sha256sum $file] 0] $file]
}
dict for {instance level} $partitions { append files "partition $instance $level\n" }

set run [format "mode %s\ncorner %s\nclocks %s\nthreads 4\nseconds %.1f\n" \
  $mode $corner $clocks [expr {([clock milliseconds] - $started) / 1000.0}]]
write_report inputs [list \
  run $run \
  files $files \
  libraries [join $libraries "\n"] \
  design $design \
  units [captured {report_units}]]
puts "flat timing $mode $corner done in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
