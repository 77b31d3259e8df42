# SDC REPLAY
# Runs constraint files in a child interpreter in which every constraint command is recorded, not
# applied, and every object query returns a token that keeps its patterns. The result is a list of
# commands, each {file line command arguments}, and a dict of tokens, each {kind patterns}. A
# command or option that the replay does not know stops it, so nothing is dropped unseen.
proc sdc_replay {files} {
  set child [interp create]
  $child eval {
    set ::records {}
    set ::tokens {}

    proc token {kind patterns} {
      if {[string match -* [lindex $patterns 0]]} { error "$kind query with options: $patterns" }
      set name "@[dict size $::tokens]@"
      dict set ::tokens $name [list $kind [concat {*}$patterns]]
      return $name
    }
    foreach {query kind} {get_ports ports get_pins pins get_cells cells get_nets nets get_clocks clocks get_lib_cells lib_cells} {
      proc $query {args} "token $kind \$args"
    }
    foreach query {all_inputs all_outputs all_clocks all_registers} {
      proc $query {} [list token $query {}]
    }
    proc at_mean_arrival {clock} { list -clock $clock -reference_pin [token mean_arrival [list $clock]] }

    # The helper that gives at_mean_arrival is the only file that a constraint file may source.
    rename source tcl_source
    proc source {file} {
      if {$file ne "/opt/signoff/sdc.tcl"} { error "sources $file" }
    }

    proc record {command args} {
      set frame [info frame -2]
      if {[dict get $frame type] ne "source"} { error "$command called outside a constraint file" }
      lappend ::records [list [dict get $frame file] [dict get $frame line] $command $args]
    }
    foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
        set_clock_transition set_propagated_clock set_clock_groups set_timing_derate set_driving_cell
        set_load set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay
        set_false_path set_multicycle_path set_case_analysis set_disable_timing set_max_transition
        set_max_capacitance set_max_fanout} {
      proc $command {args} "record $command {*}\$args"
    }
  }
  foreach file $files { $child eval [list tcl_source $file] }
  set result [list [$child eval {set ::records}] [$child eval {set ::tokens}]]
  interp delete $child
  return $result
}

# The SDC text of an argument: a number or word as it stands, a list of tokens as the query that
# gives all their patterns at once.
proc sdc_object_text {argument tokens} {
  if {![regexp {^@\d+@} $argument]} {
    return [expr {[llength $argument] > 1 || $argument eq "" ? "{$argument}" : $argument}]
  }
  set kinds {}
  set patterns {}
  foreach token $argument {
    if {![dict exists $tokens $token]} { error "unknown object $token in '$argument'" }
    lassign [dict get $tokens $token] kind names
    if {$kind ni $kinds} { lappend kinds $kind }
    lappend patterns {*}$names
  }
  if {[llength $kinds] != 1} { error "objects of several kinds in one argument: $kinds" }
  set kind [lindex $kinds 0]
  if {$kind in {all_inputs all_outputs all_clocks all_registers}} { return "\[$kind\]" }
  if {$kind eq "mean_arrival"} { error "a mean arrival that was not resolved" }
  return "\[get_$kind {[join $patterns]}\]"
}
