source flow/setup.tcl
read_db $build/scan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID OF THE LEVEL
source flow/[expr {$level eq "top" ? "top" : "partition"}]_grid.tcl
pdngen

# CHECKS
foreach net {VDD VSS} { check_power_grid -net $net }

save_stage power
