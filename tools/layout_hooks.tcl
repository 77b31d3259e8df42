# HOOKS OF THE LAYOUT TOOL
# The stage scripts call these where the layout tool's own commands or options serve.

# Port buffers that repair keeps in place
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Clock tree with a slew aim at the register clock pins, in the library's time unit
proc build_clock_tree {root_buffer buffers sink_slew} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_sink_slew $sink_slew
}

# Repair on extracted parasitics of the routed database: each round routes the changed nets again
# and is kept only if it gains. Every net is extracted exactly, and hold is repaired only at the
# ends that miss the margin.
proc repair_routed_database {rules top_layer setup_margin hold_margin} {
  set_extraction_rules_file $rules
  repair_routed_timing -extract_args [list -ext_model_file $rules -exact] \
    -setup_margin $setup_margin -hold_margin $hold_margin -hold_args [list -hold_missed_only] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
}

# Extraction of every net for timing
proc extract_for_timing {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -for_timing -ext_model_file $rules
}

# No buffers against crosstalk on nets into or over hardened blocks, which no limit asks for; the
# setting is kept in the database for the later stages
proc skip_crosstalk_buffers {} {
  set_signoff_parts -noise_cures 0
}
