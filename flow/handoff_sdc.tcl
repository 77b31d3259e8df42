source flow/handoff_setup.tcl
source flow/sdc_replay.tcl

# RUN
# In the role 'write' the session reads the mode's constraint files as sign-off does and writes
# them again with every port delay as a number. In the role 'check' it reads that file alone and
# compares each port's slack with the first session's.
set role $::env(HANDOFF_ROLE)
if {$role ni {write check}} { error "role $role is neither write nor check" }
set design [[ord::get_db_block] getName]
set slacks_file $::env(HANDOFF_SLACKS)
set resolved_file $::env(HANDOFF_RESOLVED)
set sdc_files [expr {$role eq "write" ? $::env(HANDOFF_SDC) : [list $resolved_file]}]
foreach file $sdc_files {
  if {![file isfile $file]} { error "missing constraint file $file" }
}

# Parasitics come first, as in sign-off, so that the mean clock arrival that the constraints take is
# that of the extracted layout, and are read again after the constraints' loads.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
foreach file $sdc_files { read_sdc $file }
if {$role eq "write"} { set_propagated_clock [all_clocks] }
read_spef $::env(HANDOFF_SPEF)

proc finite {value} { expr {[string is double -strict $value] && ![string match -nocase *inf* $value]} }
proc ps {value} { expr {[finite $value] ? [format %.3f $value] : $value} }

proc signal_ports {} {
  set ports [get_ports -quiet *]
  set ports [lmap port $ports {expr {[get_property $port direction] in {input output} ? $port : [continue]}}]
  lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ports
}

# The worst slacks, each signal port's setup and hold slack with the clock of its delay, and the
# worst paths between registers. A clock's source port times every path of its clock, so it is
# marked as a source and not compared.
proc slack_table {clocks} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  set lines {}
  foreach {side kind} {max setup min hold} {
    lappend lines "${kind}_wns [ps [worst_slack -$side]]"
    lappend lines "${kind}_violations [sta::endpoint_violation_count $side]"
  }
  foreach port [signal_ports] {
    set name [get_full_name $port]
    lappend lines [format "port %s %s %s %s %s" $name [get_property $port direction] \
      [ps [get_property $port slack_max]] [ps [get_property $port slack_min]] \
      [expr {$name in $sources ? "source" : [dict exists $clocks $name] ? [dict get $clocks $name] : "-"}]]
  }

  # The worst paths between registers, which no port delay touches, so that a change of the clocks,
  # derates or exceptions shows too. Those through the banks, SRAMs or partitions are taken apart,
  # since they seldom rank among the worst.
  set blocks [lmap cell [all_registers -cells] {expr {[string match *_ASAP7_75t_* [get_property $cell ref_name]] ? [continue] : $cell}}]
  set through [expr {[llength $blocks] ? [list -through [get_pins -of_objects $blocks]] : {}}]
  foreach {side kind} {max setup min hold} {
    foreach {set options} [list internal {} block $through] {
      if {$set eq "block" && ![llength $options]} { continue }
      set ends [find_timing_paths -path_delay $side -from [all_registers -clock_pins] -to [all_registers -data_pins] {*}$options \
        -group_path_count $::internal_paths -endpoint_path_count 1 -sort_by_slack]
      foreach end $ends {
        lappend lines [format "%s %s %s %s" $set $kind [get_full_name [get_property $end endpoint]] [ps [get_property $end slack]]]
      }
    }
  }
  return $lines
}
set internal_paths 500

# MEAN CLOCK ARRIVAL
# The budgets count from the mean clock arrival at the registers, so each delay takes the mean as a
# number. The helper that the constraints source times a port from a reference register near the
# mean instead, whose late and early arrivals lie a derate either side of it. Both are kept for the
# comparison below.
proc clock_arrivals {} {
  set arrivals {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4} { continue }
    set pin [lindex $words 3]
    dict set arrivals $name [dict create mean [mean_clock_arrival $name] pin [get_full_name $pin] \
      early [get_property $pin arrival_min_rise] late [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}

# One set_input_delay or set_output_delay as text, and the delay's clock. A delay from the mean
# arrival is resolved in the way that keeps its meaning under -ignore_clock_latency as the timer
# reads the sign-off constraints. There an input keeps its reference arrival, which is part of its
# delay, and an output drops it, which is clock latency. An input therefore takes the mean into its
# delay, and an output keeps its budget against the clock's virtual twin, whose source latency is the
# mean.
proc port_delay {command arguments tokens arrivals} {
  set words {}
  set values {}
  set clock ""
  set reference ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { set clock [lindex $arguments [incr index]]; lappend words -clock $clock }
      -reference_pin { set reference [lindex $arguments [incr index]] }
      -max - -min - -rise - -fall - -add_delay - -clock_fall { lappend words $word }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} { error "$command: option $word" }
        lappend values $word
      }
    }
  }
  if {[llength $values] != 2} { error "$command: expected a delay and ports in '$arguments'" }
  lassign $values delay objects
  if {$reference ne ""} {
    lassign [dict get $tokens $reference] kind names
    if {$kind ne "mean_arrival" || $names ne $clock} { error "$command: reference $names for clock $clock" }
    if {![dict exists $arrivals $clock]} { error "$command: clock $clock reaches no register" }
    if {$command eq "set_input_delay"} {
      set delay [format %.3f [expr {$delay + [dict get $arrivals $clock mean]}]]
    } else {
      set words [lreplace $words [lsearch -exact $words -clock]+1 [lsearch -exact $words -clock]+1 [virtual_clock $clock]]
    }
  }
  list "[join [concat $command $delay $words]] [sdc_object_text $objects $tokens]" $clock
}

proc virtual_clock {clock} { return ${clock}_virtual }

if {$role eq "write"} {
  set arrivals [clock_arrivals]
  lassign [sdc_replay $sdc_files] records tokens

  # Every clock query names the virtual twins too, so that exceptions and uncertainty between the
  # clocks cover the outputs as before.
  set twinned {}
  foreach record $records {
    lassign $record file line command arguments
    if {$command eq "set_output_delay" && [lsearch -exact $arguments -reference_pin] >= 0} {
      set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
      if {$clock ni $twinned} { lappend twinned $clock }
    }
  }
  dict for {token value} $tokens {
    lassign $value kind names
    if {$kind ne "clocks"} { continue }
    foreach name $names {
      if {$name in $twinned} { lappend names [virtual_clock $name] }
    }
    dict set tokens $token [list $kind $names]
  }

  # HEADER
  set output [open $resolved_file w]
  puts $output "# Hand-off constraints of $design, mode $::env(HANDOFF_MODE), $corner corner, written by"
  puts $output "# flow/handoff_sdc.tcl from [join $sdc_files {, }] on the routed layout."
  puts $output "# Clocks are propagated. The budgets count from the mean clock arrival at the registers, at this"
  puts $output "# corner. An input delay is its budget plus that mean, and an output delay is its budget against"
  puts $output "# a virtual twin of the clock whose source latency is the mean. Means:"
  dict for {clock values} $arrivals {
    puts $output [format "#   %s %.3f ps" $clock [dict get $values mean]]
  }
  puts $output "set_units -time ps -capacitance fF"

  # CONSTRAINTS IN THEIR ORDER
  # Comments and blank lines between two constraints of a file are carried over, so that every
  # exception keeps its reason. The Tcl that built the object lists is not.
  set texts {}
  set done {}
  set port_clocks {}
  foreach record $records {
    lassign $record file line command arguments
    if {![dict exists $texts $file]} {
      set input [open $file]
      dict set texts $file [split [read $input] "\n"]
      close $input
      dict set done $file 0
      puts $output ""
    }
    set blank 0
    for {set number [expr {[dict get $done $file] + 1}]} {$number < $line} {incr number} {
      set text [string trim [lindex [dict get $texts $file] $number-1]]
      if {$text eq ""} {
        set blank 1
      } elseif {[string match "#*" $text]} {
        if {$blank} { puts $output "" }
        set blank 0
        puts $output $text
      }
    }
    dict set done $file $line
    if {$command in {set_input_delay set_output_delay}} {
      lassign [port_delay $command $arguments $tokens $arrivals] text clock
      puts $output $text
      set patterns {}
      foreach token [lindex $arguments end] { lappend patterns {*}[lindex [dict get $tokens $token] 1] }
      foreach port [get_ports $patterns] {
        dict set port_clocks [get_full_name $port] $clock
      }
      continue
    }
    puts $output [join [list $command {*}[lmap word $arguments {sdc_object_text $word $tokens}]]]
    if {$command eq "create_clock"} {
      set name [lindex $arguments [lsearch -exact $arguments -name]+1]
      puts $output "set_propagated_clock \[get_clocks {$name}\]"
      if {$name in $twinned} {
        set twin [virtual_clock $name]
        set period [lindex $arguments [lsearch -exact $arguments -period]+1]
        if {[lsearch -exact $arguments -waveform] >= 0} { error "create_clock $name: a waveform is not carried to its twin" }
        puts $output [format "# %s stands for %s at the outputs: the mean clock arrival at the registers is %.3f ps." \
          $twin $name [dict get $arrivals $name mean]]
        puts $output "create_clock -name $twin -period $period"
        puts $output [format "set_clock_latency -source %.3f \[get_clocks {%s}\]" [dict get $arrivals $name mean] $twin]
      }
    }
  }
  close $output

  set output [open $slacks_file w]
  dict for {clock values} $arrivals {
    puts $output "clock $clock [dict get $values mean] [dict get $values early] [dict get $values late] [dict get $values pin]"
  }
  puts $output [join [slack_table $port_clocks] "\n"]
  close $output
  puts "wrote $resolved_file"
  exit
}

# COMPARISON WITH THE SIGN-OFF CONSTRAINTS
# Against the helper's reference register (early arrival E, late L, mean M), a path that an input
# starts changes its setup slack by exactly L - M and its hold slack by M - E. A path that an output
# ends changes its setup slack by M - E less the clock reconvergence credit that the timer gave
# between its launching register and the reference register, which lies between 0 and L - E, and
# its hold slack by L - M less that credit. Under -ignore_clock_latency the output's change is 0,
# which lies in the same range. A path from port to port adds both ends, and a port without a delay
# changes nothing. The worst paths between registers keep their slack exactly.
proc read_table {lines} {
  set table [dict create clock {} port {} internal {setup {} hold {}} block {setup {} hold {}}]
  foreach line $lines {
    if {[string trim $line] eq ""} { continue }
    switch -- [lindex $line 0] {
      clock { dict set table clock [lindex $line 1] [lrange $line 2 4] }
      port { dict set table port [lindex $line 1] [lrange $line 2 end] }
      internal - block { dict set table [lindex $line 0] [lindex $line 1] [lindex $line 2] [lindex $line 3] }
      default { dict set table [lindex $line 0] [lindex $line 1] }
    }
  }
  return $table
}

# The change that one end of a path may bring: {least most}
proc end_change {table port side} {
  lassign [dict get $table port $port] direction - - clock
  if {$clock in {- source}} { return {0 0} }
  lassign [dict get $table clock $clock] mean early late
  if {$direction eq "input"} {
    set change [expr {$side eq "setup" ? $late - $mean : $mean - $early}]
    return [list $change $change]
  }
  if {$side eq "setup"} { return [list [expr {$mean - $late}] [expr {$mean - $early}]] }
  list [expr {$early - $mean}] [expr {$late - $mean}]
}

# The port at the other end of the worst path through a port, if the path has one
proc far_port {port direction side} {
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths -path_delay [expr {$side eq "setup" ? "max" : "min"}] $ends [get_ports $port] \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} { return "" }
  set far [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
  expr {[string first / $far] < 0 && [llength [get_ports -quiet $far]] ? $far : ""}
}

set input [open $slacks_file]
set original [read_table [split [read $input] "\n"]]
close $input
set port_clocks [dict map {port values} [dict get $original port] {lindex $values 3}]
set resolved_lines [slack_table $port_clocks]
set resolved [read_table $resolved_lines]
set output [open $::env(HANDOFF_RESOLVED_SLACKS) w]
puts $output [join $resolved_lines "\n"]
close $output

set failures {}
set compared 0
set port_paths 0
if {[lsort [dict keys [dict get $original port]]] ne [lsort [dict keys [dict get $resolved port]]]} {
  lappend failures "the ports differ"
}
dict for {port values} [dict get $original port] {
  if {![dict exists $resolved port $port]} { continue }
  lassign $values direction before_max before_min clock
  lassign [dict get $resolved port $port] - after_max after_min
  if {$clock eq "source"} { continue }
  foreach before [list $before_max $before_min] after [list $after_max $after_min] side {setup hold} {
    if {![finite $before] || ![finite $after]} {
      if {$before ne $after} { lappend failures "$port $side slack $after, was $before" }
      continue
    }
    incr compared
    set change [expr {$after - $before}]
    lassign [end_change $original $port $side] least most
    if {$change < $least - 0.01 || $change > $most + 0.01} {
      set far [far_port $port $direction $side]
      if {$far ne "" && [dict exists $original port $far]} {
        incr port_paths
        lassign [end_change $original $far $side] far_least far_most
        set least [expr {$least + $far_least}]
        set most [expr {$most + $far_most}]
      }
    }
    if {$change < $least - 0.01 || $change > $most + 0.01} {
      lappend failures [format "%s %s slack %s, was %s: a change of %.2f outside %.2f to %.2f" \
        $port $side $after $before $change $least $most]
    }
  }
}

set internal_compared 0
foreach set {internal block} {
  foreach side {setup hold} {
    set before [dict get $original $set $side]
    set after [dict get $resolved $set $side]
    if {[dict size $before] != [dict size $after]} { lappend failures "$set $side: [dict size $after] paths, were [dict size $before]" }
    dict for {pin slack} $before {
      incr internal_compared
      if {![dict exists $after $pin]} {
        # The last places may change hands between paths of equal slack.
        if {[dict size $after] == $::internal_paths && abs($slack - [tcl::mathfunc::max {*}[dict values $after]]) <= 0.01} { continue }
        lappend failures "$set $side path to $pin is no longer among the worst between registers"
      } elseif {abs([dict get $after $pin] - $slack) > 0.01} {
        lappend failures "$set $side path to $pin: slack [dict get $after $pin], was $slack"
      }
    }
  }
}

set output [open $::env(HANDOFF_REPORT) w]
puts $output "design $design"
puts $output "mode $::env(HANDOFF_MODE)"
puts $output "corner $corner"
dict for {clock values} [dict get $original clock] {
  puts $output [format "clock %s mean %.2f reference early %.2f late %.2f" $clock {*}$values]
}
# Each figure under the hand-off constraints, then under the sign-off constraints as read here
foreach key {setup_wns hold_wns setup_violations hold_violations} {
  puts $output "$key [dict get $resolved $key] [dict get $original $key]"
}
puts $output "port_slacks_compared $compared"
puts $output "port_to_port_paths $port_paths"
puts $output "register_paths_compared $internal_compared"
foreach failure $failures { puts $output "failure $failure" }
puts $output "result [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $output
if {[llength $failures]} {
  error "$resolved_file: [llength $failures] failures, the first: [lindex $failures 0]"
}
puts "checked $resolved_file: $compared port slacks"
