# Top clock plan: multiplexers at their pins, the ring's scan feed, lane PHY buffers

# Driver of the net on a pin of an instance
proc driver_of {inst pin} {
  foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Centre of a port pin in um
proc pin_xy {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Find the multiplexer that a clock pin feeds
proc clock_mux {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm getInst] in $::held_cells} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Move the core and ring multiplexers beside their pins, just inside the core
set core_box [$block getCoreArea]
foreach port {core_clk ring_clk} {
  set mux [clock_mux $port]
  lassign [pin_xy $port] x y
  set x [expr {max($x, [$core_box xMin] / double($dbu) + 1.0)}]
  set y [expr {min(max($y, [$core_box yMin] / double($dbu) + 1.0), [$core_box yMax] / double($dbu) - 1.0)}]
  foreach inst [list $mux [driver_of $mux B2]] {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
  }
  set mux_of($port) $mux
}
detailed_placement

# Drive each root from a strong buffer beside its multiplexer
# The multiplexer's own output stage is weak, and the tree builder puts its first buffer at the
# middle of the sinks, far from the pin.
foreach port {core_clk ring_clk} {
  set mux_net [[$mux_of($port) findITerm Y] getNet]
  lassign [pin_xy $port] x y
  set root_driver($port) [insert_buffer -buffer_cell $clock_root_buffer -net [$mux_net getName] \
    -location [list [expr {$x + 3.0}] [expr {$y + ($port eq "core_clk" ? -2.0 : 2.0)}]] \
    -buffer_name ${port}_root -net_name ${port}_root]
  lappend held_cells [$block findInst [get_full_name $root_driver($port)]]
}
set core_root [get_full_name [get_nets -of_objects [get_pins "[get_full_name $root_driver(core_clk)]/Y"]]]
set core_root [$block findNet $core_root]

# Repeat the core_clk root halfway down to the middle of the die
# The tree builder puts its first buffer at the middle of the sinks, 230 um from the pin, and one
# buffer alone took over 100 ps over that wire.
lassign [pin_xy core_clk] x y
set core_box [$block getCoreArea]
set middle_y [expr {([$core_box yMin] + [$core_box yMax]) / 2.0 / $dbu}]
set trunk_repeater [insert_buffer -buffer_cell $clock_root_buffer -net [$core_root getName] \
  -location [list $x [expr {($y + $middle_y) / 2.0}]] -buffer_name core_clk_trunk -net_name core_clk_trunk]
lappend held_cells [$block findInst [get_full_name $trunk_repeater]]

# Feed the ring multiplexer's scan input from the scan_clk pin, through a chain along the west edge
# Taken from the core_clk root, the ring tree reached its flops about 290 ps after the core_clk tree
# in shift, and hold cells on the ring node's crossings then broke their functional bound. Both
# multiplexers select scan_clk under scan_mode, so the function is unchanged. The chain's delay
# is set after the trees are built, to match the two trees in shift.
set ring_scan_pin [$mux_of(ring_clk) findITerm A1]
set scan_net [[$block findBTerm scan_clk] getNet]
$ring_scan_pin disconnect
$ring_scan_pin connect $scan_net
lassign [pin_xy scan_clk] scan_x scan_y
lassign [pin_xy ring_clk] ring_x ring_y
set ring_scan_chain {}
for {set stage 0} {$stage < $ring_scan_stages} {incr stage} {
  set share [expr {double($stage) / max(1, $ring_scan_stages - 1)}]
  set x [expr {[$core_box xMin] / double($dbu) + 2.0}]
  set y [expr {$scan_y + ($ring_y + 3.0 - $scan_y) * $share}]
  set buffer [insert_buffer -buffer_cell $scan_clock_buffer \
    -net [get_full_name [get_nets -of_objects [get_pins "[$mux_of(ring_clk) getName]/A1"]]] \
    -load_pins [get_pins "[$mux_of(ring_clk) getName]/A1"] \
    -location [list $x $y] -buffer_name ring_scan_clock -net_name ring_scan_clock]
  set inst [$block findInst [get_full_name $buffer]]
  lappend held_cells $inst
  lappend branch_nets [[[$inst findITerm Y] getNet] getName]
  lappend ring_scan_chain $inst
}
puts "cts: ring scan feed from scan_clk, [llength $ring_scan_chain] repeaters"

# Move each lockup latch beside the flop that it feeds, on a wire of its own
# Placement pulls a latch towards its clock and its driver, so the long hop between two trees
# came after the latch and counted against the crossing's 400 ps bound. Beside the flop that it
# feeds, the hop lies ahead of the latch, on its own tree with a whole cycle, and repair buffers
# it again.
set latches [lmap inst [$block getInsts] {expr {[string match scan_lockup_* [$inst getName]] ? $inst : [continue]}}]
set moved_latches 0
foreach latch $latches {
  set net [[$latch findITerm Q] getNet]
  set repeaters {}
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1
        || ![get_property [lindex [get_lib_cells [[[[lindex $loads 0] getInst] getMaster] getName]] 0] is_buffer]} {
      break
    }
    set repeater [[lindex $loads 0] getInst]
    lappend repeaters $repeater
    set net [[$repeater findITerm Y] getNet]
  }
  if {[llength $loads] != 1} {
    error "cts: [$latch getName] feeds [llength $loads] pins"
  }
  set scan_input [lindex $loads 0]
  if {[llength $repeaters]} {
    $scan_input disconnect
    $scan_input connect [[$latch findITerm Q] getNet]
    foreach repeater $repeaters {
      set output_net [[$repeater findITerm Y] getNet]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $output_net
    }
  }
  $latch setLocation {*}[[$scan_input getInst] getLocation]
  incr moved_latches
}
puts "cts: $moved_latches lockup latches moved beside the flops that they feed"

# Buffer every lane PHY pin in the strip under its lane
# Data and clock pins take one buffer each, so the transmit matching holds as the lanes were
# built. The clock pins take the faster threshold, which keeps the forwarded clock's insertion
# inside its limit and only moves the receive capture toward more hold margin. The buffers and
# their nets are held against repair.
set lane_bottom [[[$block findInst u_lane0] getBBox] yMin]
set strip_y [expr {([$core_box yMin] + $lane_bottom) / 2.0 / $dbu - $macro_halo / 2.0}]
set phy_nets {}
foreach bterm [$block getBTerms] {
  if {[regexp {^lane\d+_(rx_fclk|tx_clk|rx_data|tx_fclk|tx_data)} [$bterm getName] -> kind]} {
    lappend phy_nets [list [$bterm getName] $kind [[$bterm getNet] getName]]
  }
}
foreach entry $phy_nets {
  lassign $entry port kind net_name
  lassign [pin_xy $port] x y
  set cell [expr {$kind in {rx_fclk tx_clk} ? $phy_clock_buffer_cell : $phy_buffer_cell}]
  set buffer [insert_buffer -buffer_cell $cell -net $net_name -location [list $x $strip_y] \
    -buffer_name phy_buffer -net_name phy_net]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
      if {$kind in {rx_fclk tx_clk}} {
        lappend branch_nets [[$iterm getNet] getName]
      }
    }
  }
}
puts "cts: [llength $phy_nets] lane PHY pins buffered in the strip under the lanes"

# Buffer the scan outputs behind their gates
# Port buffering passes them by, since scan_mode holds them constant in the functional mode.
set scan_outputs 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    lassign [pin_xy [$bterm getName]] x y
    insert_buffer -buffer_cell $phy_buffer_cell -net [[$bterm getNet] getName] \
      -location [list [expr {max($x, [$core_box xMin] / double($dbu) + 1.0)}] $y] \
      -buffer_name scan_out_buffer -net_name scan_out_gated
    incr scan_outputs
  }
}
puts "cts: $scan_outputs scan outputs buffered"
detailed_placement
