set timing_corners {slow fast}
source flow/setup.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FILL
# Plain fillers close the rows; the kit's decaps stay out, since the grid's drop is small and they
# would take the room that later changes need.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

# DATABASE AND DEF
# Both are written before extraction, which drops the router's patches from the database.
write_db $build/final.odb
write_def $build/final.def

# EXTRACTION
# The DEF is extracted by OpenROAD's extractor (flow/extract.tcl), as the sign-off extracts it. The
# router's own extraction spreads a wire's coupling along it, where this one puts a long segment's
# coupling on its far node and so delays the M6 clock trunks; the router's figures read the lane's
# hold slack at FF up to 7.5 ps above the sign-off's. The kit has one set of rules for both corners.
exec env LEVEL=$level BUILD=$build $::env(OPENROAD) -no_splash -threads 1 -exit flow/extract.tcl \
  > $build/extract.log 2>@1
read_spef $build/final.spef

# REPORTS
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -format full_clock_expanded > $build/final_paths.txt
report_checks -path_delay min -group_path_count 10 -corner fast -fields {fanout cap slew} -format full_clock_expanded > $build/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.txt
check_setup -verbose > $build/final_check_setup.txt

# NETLIST
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $build/final.v
