# Worst hold slack of each core output group that the top's routed repair pads, in ps, one line a
# group: east (the collector's beats), west_u_ready, west_v_ready and west_m_ready. A group with
# no hold path stops the session, so a missing figure never reads as a pass.
proc port_group_slacks {} {
  set groups {
    east {east_valid east_last east_count[*] east_data[*]}
    west_u_ready west_u_ready west_v_ready west_v_ready west_m_ready west_m_ready
  }
  set lines {}
  foreach {group patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} { error "no ports match $patterns" }
    set paths [find_timing_paths -path_delay min -to $ports -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no hold path ends at $group" }
    set worst [lindex $paths 0]
    lappend lines [format "%-13s %8.2f  %s" $group [expr {[get_property $worst slack] * 1.0}] \
      [get_full_name [get_property $worst endpoint]]]
  }
  return [join $lines \n]
}

# Hold slack of every port of those groups, in ps, one line a port, for the offsets' spread
proc port_slacks {} {
  set lines {}
  foreach port [get_ports {east_valid east_last east_count[*] east_data[*] west_*_ready}] {
    set paths [find_timing_paths -path_delay min -to $port -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "no hold path ends at [get_full_name $port]" }
    lappend lines [format "%s %.2f" [get_full_name $port] [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
  }
  return [join $lines \n]
}
