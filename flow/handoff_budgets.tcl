source flow/sdc_replay.tcl
set_thread_count 4

# RUN
# In the role 'measure' the session reports each partition pin's delay outside the partition beside
# the budgets of the given constraints. In the role 'check' it fails where one is over its budget.
set role $::env(BUDGET_ROLE)
if {$role ni {measure check}} { error "role $role is neither measure nor check" }
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set report_file $::env(BUDGET_REPORT)
if {$mode ni {func shift}} { error "mode $mode is neither func nor shift" }
if {$corner ni {slow fast}} { error "corner $corner is neither slow nor fast" }
set process [dict get {slow SS fast FF} $corner]
set partitions {u_lane0 lane u_lane1 lane u_lane2 lane u_lane3 lane u_collector collector}
set budget_files [dict create lane $::env(BUDGET_SDC_lane) collector $::env(BUDGET_SDC_collector)]
set sdc_files [list constraints/mode_$mode.sdc constraints/ewu_$mode.sdc]
foreach level {lane collector top} {
  foreach kind {NETLIST SPEF} {
    set file $::env(BUDGET_${kind}_$level)
    if {![file isfile $file]} { error "missing input $file" }
  }
}

# LIBRARIES
# The macros have a typical view alone, which serves both corners.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
set macro_masters {fakeregfile_128x64 fakeram7_64x256}
foreach master $macro_masters { read_liberty $nldm/$master.lib }

# FLAT DESIGN
# The hierarchy is kept, so that each partition's parasitics are read at its instances.
foreach level {lane collector top} { read_verilog $::env(BUDGET_NETLIST_$level) }
link_design -hier ewu
read_spef $::env(BUDGET_SPEF_top)
dict for {instance level} $partitions { read_spef -path $instance $::env(BUDGET_SPEF_$level) }

set ::clock_tree_built 1
foreach file $sdc_files { read_sdc $file }
set_propagated_clock [all_clocks]

# The derates of sign-off, with twice the cells' on the macros, which have a typical view alone
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach master $macro_masters {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# CLOCK AND UNCERTAINTY
# Budgets count from the mean clock arrival at a partition's registers, as the partition's own
# constraints do: macros and clock gates are no registers of the tree.
set period [get_property [get_clocks clk] period]
lassign [sdc_replay $sdc_files] records tokens
set uncertainty {setup "" hold ""}
foreach record $records {
  lassign $record file line command arguments
  if {$command ne "set_clock_uncertainty"} { continue }
  set side [expr {"-setup" in $arguments ? "setup" : "-hold" in $arguments ? "hold" : ""}]
  set clocks [lindex [dict get $tokens [lindex $arguments end]] 1]
  if {$side ne "" && "clk" in $clocks} { dict set uncertainty $side [lindex $arguments [lsearch -exact $arguments -$side]+1] }
}
dict for {side value} $uncertainty {
  if {$value eq ""} { error "no $side uncertainty on clk in $sdc_files" }
}

proc mean_arrival {instance} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks clk] -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {![string match $instance/* $name]} { continue }
    set cell [get_property $pin instance]
    if {[get_property $cell is_memory]} { continue }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {1 in [lmap output $outputs {sta::is_clock $output}]} { continue }
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    incr count
  }
  if {!$count} { error "no register in $instance" }
  expr {$sum / $count}
}

proc finite {value} { expr {[string is double -strict $value] && ![string match -nocase *inf* $value]} }

# BOUNDARY DELAYS
# An input's delay outside the partition is its latest arrival at a cell inside, less the mean clock
# arrival, so the partition's own wire from the pin counts outside. An output's is what the cells
# outside ask of its driver inside: the period less the setup uncertainty, plus the mean, less the
# driver's required time. The timer gives a partition's output pin the times of that driver. The
# early delays are measured alike against the hold requirement.
proc boundary_delays {instance mean} {
  set found {}
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin name]
    if {$port eq "clk" || [get_property $pin direction] ni {input output}} { continue }
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set leaves [get_pins -quiet -of_objects [get_nets -quiet $instance/$port]]
      if {![llength $leaves]} { dict set found $port [list input unread]; continue }
      set late ""
      set early ""
      set slacks {"" ""}
      foreach leaf $leaves {
        if {[get_property $leaf direction] ne "input"} { continue }
        foreach edge {rise fall} {
          set value [get_property $leaf arrival_max_$edge]
          if {[finite $value] && ($late eq "" || $value > $late)} { set late $value }
          set value [get_property $leaf arrival_min_$edge]
          if {[finite $value] && ($early eq "" || $value < $early)} { set early $value }
        }
        set slacks [least_slacks $slacks $leaf]
      }
      if {$late eq ""} { dict set found $port [list input untimed]; continue }
      dict set found $port [list input [expr {$late - $mean}] [expr {$early - $mean}] {*}$slacks]
    } else {
      set driver $pin
      set setup_required ""
      set hold_required ""
      foreach edge {rise fall} {
        set arrival [get_property $driver arrival_max_$edge]
        set slack [get_property $driver slack_max_$edge]
        if {[finite $arrival] && [finite $slack]} {
          set value [expr {$arrival + $slack}]
          if {$setup_required eq "" || $value < $setup_required} { set setup_required $value }
        }
        set arrival [get_property $driver arrival_min_$edge]
        set slack [get_property $driver slack_min_$edge]
        if {[finite $arrival] && [finite $slack]} {
          set value [expr {$arrival - $slack}]
          if {$hold_required eq "" || $value > $hold_required} { set hold_required $value }
        }
      }
      if {$setup_required eq "" || $hold_required eq ""} { dict set found $port [list output untimed]; continue }
      dict set found $port [list output \
        [expr {$::period - [dict get $::uncertainty setup] + $mean - $setup_required}] \
        [expr {$mean + [dict get $::uncertainty hold] - $hold_required}] {*}[least_slacks {"" ""} $driver]]
    }
  }
  return $found
}

# The flat setup and hold slack at a pin, each the least of its edges and of the slacks given
proc least_slacks {slacks pin} {
  lassign $slacks setup hold
  foreach edge {rise fall} {
    set value [get_property $pin slack_max_$edge]
    if {[finite $value] && ($setup eq "" || $value < $setup)} { set setup $value }
    set value [get_property $pin slack_min_$edge]
    if {[finite $value] && ($hold eq "" || $value < $hold)} { set hold $value }
  }
  list $setup $hold
}

# BUDGETS OF EACH PARTITION
# Each budget is a port delay of the partition's constraints, from the mean arrival, with the ports
# it names. A later delay on a port takes the place of an earlier one, as in the timer.
proc budgets {file instance} {
  lassign [sdc_replay [list $file]] records tokens
  set found {}
  foreach record $records {
    lassign $record - line command arguments
    if {$command ni {set_input_delay set_output_delay}} { continue }
    if {[lsearch -exact $arguments -reference_pin] < 0} { error "$file:$line: a budget that does not count from the mean arrival" }
    set side [expr {"-max" in $arguments ? "max" : "-min" in $arguments ? "min" : ""}]
    if {$side eq ""} { error "$file:$line: a budget needs -max or -min" }
    set values [lmap word $arguments {expr {[string is double -strict $word] ? $word : [continue]}}]
    if {[llength $values] != 1} { error "$file:$line: cannot read the delay" }
    set patterns [lmap pattern [lindex [dict get $tokens [lindex $arguments end]] 1] {string cat $instance/ $pattern}]
    foreach pin [get_pins -quiet $patterns] {
      dict set found [get_property $pin name] $side [list [lindex $values 0] $line]
    }
  }
  return $found
}

# COMPARISON
set lines {}
set failures {}
set groups {}
dict for {instance level} $partitions {
  set mean [mean_arrival $instance]
  lappend lines [format "mean %s %.2f" $instance $mean]
  set budget [budgets [dict get $budget_files $level] $instance]
  dict for {port values} [boundary_delays $instance $mean] {
    lassign $values direction late early setup_slack hold_slack
    if {$late in {untimed unread}} {
      lappend lines "pin $instance/$port $direction $late"
      continue
    }
    if {![dict exists $budget $port max] || ![dict exists $budget $port min]} {
      lappend failures "$instance/$port has no budget"
      continue
    }
    lassign [dict get $budget $port max] most line
    lassign [dict get $budget $port min] least min_line
    lappend lines [format "pin %s/%s %s %.2f %.2f %s %s %s %s %s %s" $instance $port $direction $late $early $most $least \
      $line $min_line [expr {$setup_slack eq "" ? "-" : [format %.2f $setup_slack]}] [expr {$hold_slack eq "" ? "-" : [format %.2f $hold_slack]}]]
    if {$late > $most + 0.005} { lappend failures [format "%s/%s takes %.2f ps outside, over its budget of %s" $instance $port $late $most] }
    if {$early < $least - 0.005} { lappend failures [format "%s/%s takes %.2f ps early, under its budget of %s" $instance $port $early $least] }

    # Worst of each budget line, over all instances of the level
    set key "$level $line"
    if {![dict exists $groups $key]} { dict set groups $key [list $direction $late $early $most $least $instance/$port $instance/$port] }
    lassign [dict get $groups $key] - worst_late worst_early - - late_pin early_pin
    if {$late > $worst_late} { set worst_late $late; set late_pin $instance/$port }
    if {$early < $worst_early} { set worst_early $early; set early_pin $instance/$port }
    dict set groups $key [list $direction $worst_late $worst_early $most $least $late_pin $early_pin]
  }
}

set output [open $report_file w]
puts $output "role $role"
puts $output "mode $mode"
puts $output "corner $corner"
puts $output "period $period"
puts $output "uncertainty setup [dict get $uncertainty setup] hold [dict get $uncertainty hold]"
dict for {level file} $budget_files { puts $output "budgets $level $file" }
foreach level {lane collector top} {
  foreach kind {NETLIST SPEF} {
    puts $output "input [exec sha256sum $::env(BUDGET_${kind}_$level)]"
  }
}
puts $output [format "%-10s %-5s %-7s %9s %9s %9s %9s  %s" level line dir late budget early budget "latest pin; earliest pin"]
dict for {key values} $groups {
  lassign $key level line
  lassign $values direction late early most least late_pin early_pin
  puts $output [format "%-10s %-5s %-7s %9.2f %9s %9.2f %9s  %s; %s" $level $line $direction $late $most $early $least $late_pin $early_pin]
}
puts $output [join $lines "\n"]
foreach failure $failures { puts $output "failure $failure" }
puts $output "result [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $output
if {$role eq "check" && [llength $failures]} {
  error "$report_file: [llength $failures] failures, the first: [lindex $failures 0]"
}
puts "port budgets: [llength $failures] pins outside their budgets in $mode at the $corner corner"
