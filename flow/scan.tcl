source flow/setup.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP SWAP
# Every register but the synchronizer stages becomes a scan flop of the same drive and threshold.
# SDFHx* has only QN, as the DFFHQNx* that synthesis maps to, so each swap keeps its polarity. The
# swap builds a new instance under the register's own name, so that equivalence pairs it with the RTL.
set synchronizers {*_sync.stage*}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [$master getName] -> drive vt]} { continue }
  set name [$inst getName]
  set skip 0
  foreach pattern $synchronizers {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} { lappend kept $name; continue }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  $inst rename "${name}_plain"
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    [$flop findITerm [[$iterm getMTerm] getName]] connect $net
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  if {$group ne "NULL"} { $group addInst $flop }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped, [llength $kept] synchronizer stages kept ([join $kept { }])"

# SUPPLIES OF THE NEW CELLS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

report_design_area
save_stage scan
