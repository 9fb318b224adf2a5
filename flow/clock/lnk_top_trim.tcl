# Top clock trim: the functional core_clk delayed to its planned insertion

# Delay core_clk between its pin and its multiplexer, so that the latest of the top's flops and
# SRAM clock pins lands at the target at the slow corner
# The tree alone reaches them some 150 ps before the fabric's neighbors clock theirs, and its
# depth follows the design, so the chain is sized against the tree as built. The chain sits ahead
# of the multiplexer, so scan_clk, the ring tree and the shift matching are unchanged, and the
# fabric budgets follow the later mean arrival.
estimate_parasitics -placement
constrain_on_tree
set mux [clock_mux core_clk]
set port_net [[$block findBTerm core_clk] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] eq $mux} {
    set mux_input [$iterm getMTerm]
  }
}
set mux_pin_name "[get_full_name [get_cells [$mux getName]]]/[$mux_input getName]"
set chain_start [middle_arrival [get_pins $mux_pin_name] core_clk slow]

# Find the latest clock arrival at the top's own flops and SRAMs, clock gates and lanes aside
set top_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    if {[string match $sram_master_pattern [$master getName]]} {
      lappend top_sinks [get_pins "[get_full_name [get_cells [$inst getName]]]/clk"]
    }
  } elseif {[is_register $inst]} {
    set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/CLK"]
    if {[llength $pin]} {
      lappend top_sinks $pin
    }
  }
}
set tree_latest [tcl::mathfunc::max {*}[lmap entry [clock_arrivals core_clk slow $top_sinks] {lindex $entry 2}]]
set chain_target [expr {$core_clk_latest_target - $tree_latest}]
puts [format "cts: core_clk reaches the top's flops and SRAMs by %.1f ps at the slow corner, chain target %.1f ps" \
  $tree_latest $chain_target]
lassign [pin_xy core_clk] x y
set chain_location [list [expr {$x + 4.0}] [expr {$y - 4.0}]]

# Add the longest delay cell that stays within the target, then shorter ones
unset_dont_use $core_clk_delay_cells
set added 0
set chain_delay 0.0
foreach cell $core_clk_delay_cells {
  while {$added < $core_clk_delay_max} {
    $mux setDoNotTouch 0
    set feed_net [[$mux findITerm [$mux_input getName]] getNet]
    set buffer [insert_buffer -buffer_cell $cell -net [$feed_net getName] -load_pins [get_pins $mux_pin_name] \
      -location $chain_location -buffer_name core_clk_delay -net_name core_clk_delay]
    set inst [$block findInst [get_full_name $buffer]]
    set trial [expr {[middle_arrival [get_pins $mux_pin_name] core_clk slow] - $chain_start}]
    $mux setDoNotTouch 1
    if {$trial <= $chain_target} {
      set chain_delay $trial
      $inst setDoNotTouch 1
      lappend held_cells $inst
      incr added
      continue
    }
    set out_net [[$inst findITerm Y] getNet]
    $mux setDoNotTouch 0
    [$mux findITerm [$mux_input getName]] disconnect
    [$mux findITerm [$mux_input getName]] connect $feed_net
    $mux setDoNotTouch 1
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    break
  }
}
set_dont_use $core_clk_delay_cells
detailed_placement
puts [format "cts: %d delay cells ahead of the core_clk multiplexer, %.1f ps at the slow corner" $added $chain_delay]
