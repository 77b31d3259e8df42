# SCAN CHAINS BY CLOCK LEAF AND LOCATION
# The chains are stitched once the clock tree is built. Each chain is a scan port bit and the clock
# whose flops it takes. The flops of one clock are grouped by the leaf net that clocks them, and the
# chain runs through one leaf's flops after another, so that most links launch and capture on the
# same leaf and keep the reconvergence credit of the whole tree. In release 1.1 the chains were cut
# by location alone before the tree: 55% of the lane's links and 62% of the collector's joined two
# leaves, and their hold repair gave 2,136 and 3,514 hold cells on scan inputs (release 1.2 trial
# W3). Inside a leaf, and from one leaf to the next by the mean of their places, the order is a
# serpentine over horizontal stripes, south to north, and it is cut into that clock's chains of
# nearly equal length. Each chain starts at its scan_in bit, and its last QN drives its scan_out
# bit, through a port buffer, in place of the tie that synthesis left there. The chains invert at
# every stage, because the scan flops have only QN.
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

# Cells that the stitch leaves driving nothing. A link that the placement's repair buffered, or moved
# onto an equal net through an inverter, loses its load when its SI pin is stitched again, and a
# port buffer's repair chain loses its port. Such a cell is removed with its output net, and the
# nets at its inputs are then looked at in turn, so a whole dead chain goes. Registers, clock
# gates and macros are never removed. In release 1.3 the lane kept two such inverters
# (rebuffer4865 behind scan_out[1] and u_merge._05258_ on a former link).
proc sweep_unloaded {names} {
  set block [ord::get_db_block]
  set removed {}
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} { continue }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr loads }
    }
    if {$loads || [llength $drivers] != 1} { continue }
    set inst [[lindex $drivers 0] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} { continue }
    set inputs {}
    set outputs {}
    set live 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} { continue }
      if {[$iterm isOutputSignal]} {
        lappend outputs $other
        if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} { set live 1 }
      } else {
        lappend inputs [$other getName]
      }
    }
    if {$live} { continue }
    lappend removed "[$inst getName] ([$master getName])"
    odb::dbInst_destroy $inst
    foreach other $outputs { odb::dbNet_destroy $other }
    lappend names {*}$inputs
  }
  return $removed
}

# Nearest-neighbour order of flops that prefers the current clock leaf: each next flop is the
# nearest one left, a flop of another leaf counting PENALTY more (database units). A grid of CELL
# units finds the nearest flops.
proc leaf_order {flops penalty cell} {
  set count [llength $flops]
  set leaf_members [dict create]
  set grid [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set flop [lindex $flops $i]
    lassign [$flop getLocation] x y
    set xs($i) $x
    set ys($i) $y
    set leaf($i) [[$flop findITerm CLK] getNet]
    set alive($i) 1
    dict lappend leaf_members $leaf($i) $i
    dict lappend grid "[expr {$x / $cell}] [expr {$y / $cell}]" $i
  }
  set order {}
  set i 0
  while 1 {
    lappend order [lindex $flops $i]
    set alive($i) 0
    if {[llength $order] == $count} { break }
    # Nearest flop left on the same leaf
    set best -1
    set best_cost Inf
    foreach j [dict get $leaf_members $leaf($i)] {
      if {!$alive($j)} { continue }
      set cost [expr {abs($xs($j) - $xs($i)) + abs($ys($j) - $ys($i))}]
      if {$cost < $best_cost} { set best $j; set best_cost $cost }
    }
    # Nearest flop of another leaf, searched ring by ring while it can still cost less
    set cx [expr {$xs($i) / $cell}]
    set cy [expr {$ys($i) / $cell}]
    for {set ring 0} {($ring - 1) * $cell + $penalty < $best_cost} {incr ring} {
      for {set gx [expr {$cx - $ring}]} {$gx <= $cx + $ring} {incr gx} {
        for {set gy [expr {$cy - $ring}]} {$gy <= $cy + $ring} {incr gy} {
          if {max(abs($gx - $cx), abs($gy - $cy)) != $ring || ![dict exists $grid "$gx $gy"]} { continue }
          foreach j [dict get $grid "$gx $gy"] {
            if {!$alive($j) || $leaf($j) eq $leaf($i)} { continue }
            set cost [expr {abs($xs($j) - $xs($i)) + abs($ys($j) - $ys($i)) + $penalty}]
            if {$cost < $best_cost || ($cost == $best_cost && $j < $best)} { set best $j; set best_cost $cost }
          }
        }
      }
      if {$ring > 4096} { error "no flop left within reach of [[lindex $flops $i] getName]" }
    }
    set i $best
  }
  return $order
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
  set serpentine {}
  foreach inst [dict get $flops_by_clock $clock] {
    lassign [$inst getLocation] x y
    set stripe [expr {max(0, min($stripe_count - 1, int(($y - [$core yMin]) / $stripe_height)))}]
    lappend serpentine [list $stripe [expr {$stripe % 2 ? -$x : $x}] $inst]
  }
  # Tcl sorts are stable, so the second sort keeps the order along each stripe
  set serpentine [lsort -integer -index 1 $serpentine]
  set serpentine [lsort -integer -index 0 $serpentine]

  # Order by clock leaf: from the chain's first flop in the serpentine, each next flop is the
  # nearest one left, where a flop of another leaf counts the leaf change as 10 um more. A leaf's
  # flops are thus taken together unless the next of them is over 10 um further than a flop of
  # another leaf. At 10 um the lane's chains joined two leaves in 531 links against 4,648 by
  # location alone, and their links were 14,400 um long against 19,400; the collector's 640
  # against 7,438, at 27,200 um against 18,100 (placements of release 1.2 trial S1).
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set order [leaf_order [lmap entry $serpentine {lindex $entry 2}] 10000 10000]
  } else {
    set order [lmap entry $serpentine {lindex $entry 2}]
  }
  set released {}
  set joins 0
  set length 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} { incr joins }
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  puts "scan flops on $clock: [llength $order], [expr {[llength $order] - 1}] links, $joins of them between two clock leaves, [ord::dbu_to_microns $length] um long"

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
      set flop [lindex $order $k]
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        lappend released [[$si getNet] getName]
        $si disconnect
      }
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
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { lappend released [[$input getNet] getName] }
        odb::dbInst_destroy $driver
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
  set removed [sweep_unloaded $released]
  puts "cells left driving nothing by the stitch on $clock, removed: [llength $removed] [join $removed {, }]"
}
global_connect
