set timing_corners {slow fast}
source flow/setup.tcl
read_db $build/place.odb
read_constraints
set top_layer [dict get {lane M6 collector M6 top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set block [ord::get_db_block]

# CLOCK WIRES
# The platform's clock wire estimate is far above M5's resistance, where the trunks run.
set_wire_rc -clock -layer M5

# BANK CLOCK PINS
# The banks' clock pins leave the register tree while it is built, and join it afterwards ahead of
# the registers (flow/clock_taps.tcl).
set bank_pins {}
if {$level ne "top"} {
  foreach inst [macros] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
        if {[$iterm getNet] ne "NULL"} {
          lappend bank_pins $iterm
          $iterm disconnect
        }
      }
    }
  }
  puts "bank clock pins taken off the tree: [llength $bank_pins]"
}

# TREE
# The sink slew aim is at the slow corner, the first of the session; the limit is at typical.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
build_clock_tree BUFx16f_ASAP7_75t_L $clock_buffers 80

# TIMING AFTER THE TREE
# The port budgets count from the tree's mean arrival, so the constraints are read again now, and
# once more after the taps have moved it.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_taps.tcl
if {$level eq "top"} { source flow/partition_clock_pins.tcl }

# SCAN CHAINS
# The partitions' chains are stitched now that each flop's clock leaf is known (flow/stitch.tcl);
# the top's were stitched at placement.
if {$level ne "top"} { source flow/stitch.tcl }
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Setup at the slow corner. The top keeps 50 ps of setup in hand, since its side of the partitions'
# port budgets counts from their mean clock arrival without the reconvergence credit that its own
# timing takes. The lane keeps 10 ps, since its banks and their paths rest on a typical view alone.
# No hold repair is asked for here: the estimates put the clock arrivals and the library's hold
# times where extraction does not, and the hold cells that they asked for were up to 50 ps more
# than the need. The setup repair still pads the ends that miss hold by far on the estimates (the
# collector's scan inputs of band 3 among them: 289 cells in the collector, 15 in the lane, release
# 1.2 trial S2); none of its options tried left that out. The routed repair (flow/eco.tcl) repairs
# the rest on extracted wires.
set setup_margin [dict get {lane 10 collector 0 top 50} $level]
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
puts "repair after the tree added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -format full_clock_expanded > $build/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -corner fast -fields {fanout cap slew} -format full_clock_expanded > $build/cts_hold_paths.txt

save_stage cts
