source flow/setup.tcl

# NETLIST AND CONSTRAINTS
read_verilog $::env(NETLIST)
link_design $top
read_constraints

# OUTLINE, MACROS AND PIN SIDES OF THE LEVEL
source flow/${level}_floorplan.tcl

# TRACKS
source $platform/openRoad/make_tracks.tcl

# TAPS
# Taps every 25 um keep each cell within the kit's 30 um of a tap along both wells. The endcaps at
# each row end are taps too, so short rows beside macros keep theirs.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 2 -min_distance_in_tracks

report_design_area
save_stage floorplan
