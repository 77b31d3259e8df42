# SCAN CHAINS BY LOCATION
# Each chain is a scan port bit and the clock whose flops it takes. The flops of one clock are taken
# in a serpentine over horizontal stripes, south to north, and the order is cut into that clock's
# chains of nearly equal length. Each chain starts at its scan_in bit, and its last QN drives its
# scan_out bit, through a port buffer, in place of the tie that synthesis left there. The chains invert at every stage,
# because the scan flops have only QN.
set block [ord::get_db_block]
set chains [dict get {
  lane      {0 clk 1 clk 2 clk 3 clk}
  collector {0 clk 1 clk}
  top       {18 clk 19 clk 20 ring_clk}
} $level]

# Clock port of a flop, through buffers and clock gates
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { break }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { break }
    set net [$input getNet]
  }
  return ""
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops_by_clock [clock_port $inst] $inst
  }
}

# Stripes a chain. The collector's two chains and the top's two on clk span the lane stack, so with
# two stripes a chain the links between flops taken in x order ran up to 66 um north or south, and
# over a thousand of them crossed the middle of each stripe. Their stripes are a few um tall, near
# the height that makes the links shortest.
set stripes_per_chain [dict get {lane 2 collector 56 top 40} $level]

set core [$block getCoreArea]
foreach clock [lsort -unique [dict values $chains]] {
  set ports [lmap {bit name} $chains {expr {$name eq $clock ? $bit : [continue]}}]
  set chain_count [llength $ports]
  set stripe_count [expr {$stripes_per_chain * $chain_count}]
  set stripe_height [expr {double([$core dy]) / $stripe_count}]
  if {![dict exists $flops_by_clock $clock]} { error "no scan flops on $clock" }

  # Serpentine order
  set order {}
  foreach inst [dict get $flops_by_clock $clock] {
    lassign [$inst getLocation] x y
    set stripe [expr {max(0, min($stripe_count - 1, int(($y - [$core yMin]) / $stripe_height)))}]
    lappend order [list $stripe [expr {$stripe % 2 ? -$x : $x}] $inst]
  }
  # Tcl sorts are stable, so the second sort keeps the order along each stripe
  set order [lsort -integer -index 1 $order]
  set order [lsort -integer -index 0 $order]

  set flop_count [llength $order]
  foreach bit $ports chain [lsearch -all $ports *] {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]

    # Chain input
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $previous
    }

    # Flops in order
    for {set k $first} {$k <= $last} {incr k} {
      set flop [lindex $order $k 2]
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm QN] connect $previous
      }
    }

    # Chain output: the tie, and any buffer behind it, give way to the last flop
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        set input [$driver findITerm A]
        set source [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
          odb::dbInst_destroy [[lindex [$source getITerms] 0] getInst]
          odb::dbNet_destroy $source
        }
      }
      $scan_out disconnect
      odb::dbNet_destroy $tied
    }
    # The last flop's output also feeds its own logic, so the port gets a buffer of its own beside
    # its pin, as every other port has. Names without brackets keep the netlist and the parasitics
    # from reading them as bus bits.
    set port_net [odb::dbNet_create $block "scan_out_port_$bit"]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx3_ASAP7_75t_L] "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set pin_box [$scan_out getBBox]
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set region_group [$block findGroup input_strip]
    if {$region_group ne "NULL"} { $region_group addInst $buffer }
    puts "scan chain $bit on $clock: [expr {$last - $first + 1}] flops"
  }
}
global_connect
