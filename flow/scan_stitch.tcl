# Scan chains by location

source [file join [file dirname [info script]] open.tcl]
source $results/wrappers.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the first signal input of a cell
proc cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Tell buffers and inverters by their Liberty function
proc is_repeater {inst} {
  set lib_cell [get_lib_cells [[$inst getMaster] getName]]
  return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

# Trace a clock pin back through repeaters and clock gates to the root of its tree
proc clock_root {iterm} {
  lassign $::clock_gate_pins gate_in gate_out
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      set input [cell_input $inst]
    } elseif {[[$driver getMTerm] getName] eq $gate_out && [$inst findITerm $gate_in] ne "NULL"} {
      set input [$inst findITerm $gate_in]
    } else {
      return [$inst getName]
    }
    set net [$input getNet]
  }
}

# Tell a net that carries a constant
proc is_constant {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return [expr {[llength [$net getBTerms]] == 0}]
  }
  set inst [$driver getInst]
  set input [cell_input $inst]
  if {$input eq "NULL"} {
    return 1
  }
  if {[is_repeater $inst] && [$input getNet] ne "NULL"} {
    return [is_constant [$input getNet]]
  }
  return 0
}

# Collect the scan flops with their clock trees
set scan_masters [dict values $scan_flop_map]
set groups [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [string match spare_* [$inst getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  dict set roots [$inst getName] $root
  dict lappend groups $root $inst
}

# Pair each synchronizer first stage with its own second stage
# A first stage then feeds nothing but the stage behind it, and no chain ends on it.
set second_stage [dict create]
set followers [dict create]
if {[info exists wrapper_instances(lnk_sync)]} {
  foreach prefix $wrapper_instances(lnk_sync) {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match "$prefix/stage1*" $name]} {
        continue
      }
      set follower [$block findInst [string map {/stage1 /stage2} $name]]
      if {$follower eq "NULL"} {
        error "scan: no second stage for $name"
      }
      dict set second_stage $name $follower
      dict set followers [$follower getName] 1
    }
  }
}

# Order flops in rows of the band height, turning at each row end
proc serpentine {insts} {
  set band [expr {round($::scan_band_height * $::dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 0 [lsort -index 2 $keyed]]] {lindex $item 2}]
}

# Order a clock tree branch by branch, each branch being the flops on one clock net
# Branches behind different clock gates reach their flops at different times, so a chain that
# hops between them often needs hold cells on its scan inputs.
proc tree_order {insts} {
  set branches [dict create]
  foreach inst $insts {
    if {![dict exists $::followers [$inst getName]]} {
      dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }
  set centres {}
  dict for {net members} $branches {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set row [expr {$sum_y / [llength $members] / round($::scan_band_height * $::dbu)}]
    set x [expr {$sum_x / [llength $members]}]
    lappend centres [list $row [expr {$row % 2 ? -$x : $x}] $net]
  }
  set order {}
  foreach centre [lsort -integer -index 1 [lsort -integer -index 0 $centres]] {
    foreach inst [serpentine [dict get $branches [lindex $centre 2]]] {
      lappend order $inst
      if {[dict exists $::second_stage [$inst getName]]} {
        lappend order [dict get $::second_stage [$inst getName]]
      }
    }
  }
  return $order
}

# Cut a list into pieces of equal length, never between the two stages of a synchronizer
proc cut {order pieces} {
  set result {}
  set start 0
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set end [expr {$piece == $pieces - 1 ? [llength $order] : round(double([llength $order]) * ($piece + 1) / $pieces)}]
    set end [expr {max($end, $start)}]
    while {$end < [llength $order] && [dict exists $::followers [[lindex $order $end] getName]]} {
      incr end
    }
    lappend result [lrange $order $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

# Find the free scan ports of this level
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] && [llength [$net getITerms]] == 0} {
    lappend inputs [list $bit $bterm]
  }
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit] && [is_constant $net]} {
    lappend outputs [list $bit $bterm]
  }
}
set inputs [lsort -integer -index 0 $inputs]
set outputs [lsort -integer -index 0 $outputs]
if {[llength $inputs] != $scan_chains || [llength $outputs] != $scan_chains} {
  error "scan: $scan_chains chains, but [llength $inputs] free scan inputs and [llength $outputs] free scan outputs"
}

# Find the main clock tree, on the scan clock port or behind the one cell that the port feeds
set clock_net [[$block findBTerm $scan_clock_port] getNet]
set main [expr {[dict exists $groups [$clock_net getName]] ? [$clock_net getName] : ""}]
foreach root [dict keys $groups] {
  set inst [$block findInst $root]
  if {$main eq "" && $inst ne "NULL" && $clock_net in [lmap iterm [$inst getITerms] {$iterm getNet}]} {
    set main $root
  }
}
if {$main eq ""} {
  error "scan: no flop is clocked from $scan_clock_port"
}
puts "scan: main clock tree $main, [llength [dict get $groups $main]] flops"

# Share the other clock trees out over the chains, and the main tree between their segments
# Every chain starts and ends on the main tree, whose clock times the scan ports, and changes
# tree only to and from it, so every crossing that a chain makes is one that the functional
# constraints already bound.
set others {}
foreach root [lsort [dict keys $groups]] {
  if {$root ne $main} {
    lappend others {*}[tree_order [dict get $groups $root]]
  }
}
set segments {}
foreach piece [cut $others $scan_chains] {
  set chain_segments {}
  set segment {}
  foreach inst $piece {
    if {[llength $segment] && [dict get $roots [$inst getName]] ne [dict get $roots [[lindex $segment end] getName]]} {
      lappend chain_segments $segment
      set segment {}
    }
    lappend segment $inst
  }
  if {[llength $segment]} {
    lappend chain_segments $segment
  }
  lappend segments $chain_segments
}
set chains {}
foreach chain_segments $segments main_part [cut [tree_order [dict get $groups $main]] $scan_chains] {
  set main_pieces [cut $main_part [expr {[llength $chain_segments] + 1}]]
  set chain [lindex $main_pieces 0]
  foreach segment $chain_segments main_piece [lrange $main_pieces 1 end] {
    lappend chain {*}$segment {*}$main_piece
  }
  lappend chains $chain
}

# Stitch each chain, with a lockup latch wherever the clock tree changes
set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $scan_buffer_cell]
set report [open $reports/scan_chains.txt w]
set lockups 0
set dead_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_bterm [lindex $inputs $chain 1]
  set out_bterm [lindex $outputs $chain 1]

  # Start the chain at whichever end lies nearer its scan input
  set insts [lindex $chains $chain]
  set box [[lindex [$in_bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [[lindex $insts 0] getLocation] first_x first_y
  lassign [[lindex $insts end] getLocation] last_x last_y
  if {abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)} {
    set units {}
    foreach inst $insts {
      if {[dict exists $followers [$inst getName]]} {
        lset units end [list {*}[lindex $units end] $inst]
      } else {
        lappend units [list $inst]
      }
    }
    lset chains $chain [concat {*}[lreverse $units]]
  }

  set previous_net [$in_bterm getNet]
  set previous ""
  set chain_lockups 0
  foreach inst [lindex $chains $chain] {
    set name [$inst getName]
    if {$previous ne "" && [dict get $roots $name] ne [dict get $roots [$previous getName]]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
      incr chain_lockups
    }
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_net_$name"]
    }
    set previous_net [$output getNet]
    set previous $inst
  }

  # Drive the scan output from the last flop in place of the constant
  set out_net [$out_bterm getNet]
  set driver [net_driver $out_net]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    set input [cell_input [$driver getInst]]
    lappend dead_nets [$input getNet]
    $input connect $previous_net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED
  }

  set chain_insts [lindex $chains $chain]
  puts $report "chain $chain [$in_bterm getName] [$out_bterm getName] flops [llength $chain_insts] lockups $chain_lockups"
  puts $report "  first [[lindex $chain_insts 0] getName]"
  puts $report "  last [[lindex $chain_insts end] getName]"
  puts "scan: chain $chain from [$in_bterm getName] to [$out_bterm getName], [llength $chain_insts] flops, $chain_lockups lockup latches"
}
close $report

# Remove the tie cells that drove the scan outputs
foreach net [lsort -unique $dead_nets] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
# Hold every scan output low outside scan mode
# A far lane's chain crosses the die to the west pins, and it carries no data that the functional
# mode needs, so the gate takes those wires out of the functional timing.
if {[info exists scan_out_gate_cell]} {
  set gate_master [[ord::get_db] findMaster $scan_out_gate_cell]
  set mode_net [[$block findBTerm scan_mode] getNet]
  set gated 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set port_net [$bterm getNet]
    set driver [net_driver $port_net]
    set chain_net [odb::dbNet_create $block "scan_out_chain_$bit"]
    $driver disconnect
    $driver connect $chain_net
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$bit"]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $mode_net
    [$gate findITerm Y] connect $port_net
    set box [lindex [$bterm getBPins] 0]
    set box [$box getBBox]
    $gate setLocation [expr {max([$box xMin], [[$block getCoreArea] xMin])}] [$box yMin]
    $gate setPlacementStatus PLACED
    incr gated
  }
  puts "scan: $gated scan outputs gated by scan_mode"
}
global_connect

save_stage 3_3_scan_stitch
