# Procedures of the repair steps

# Hold the scan enable tree, or free it again
# Both modes tie scan_en, yet setup and hold repair would resize and rebuffer its tree. Design
# repair, which fixes its slew and load, runs while it is free.
proc hold_scan_enable_tree {hold} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm scan_en] getNet]]
  set held 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    $net setDoNotTouch $hold
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set lib_cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
      if {![$iterm isInputSignal] || $lib_cell eq "" || ![get_property $lib_cell is_buffer]} {
        continue
      }
      $inst setDoNotTouch $hold
      incr held
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  puts "repair: scan enable tree of $held buffers [expr {$hold ? {held} : {freed}}]"
}

# Put every signal net whose box spans more than the level's limit on the upper layers
# The upper layers have a third of the resistance of M2 and M3, so a long net needs fewer
# repeaters there, and repair on the global routes sees the layers that the router keeps to.
# Clock nets keep the layers of the tree.
proc route_long_nets_high {} {
  if {![info exists ::long_net_span]} {
    return
  }
  set block [ord::get_db_block]
  set limit [expr {$::long_net_span * [$block getDbUnitsPerMicron]}]
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    set clocked 0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || [regexp {^(CLK|GCLK|clk)$|_f?clk$} [$mterm getName]]} {
        set clocked 1
        break
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {$clocked || [llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $limit} {
      lappend names [$net getName]
    }
  }
  if {[llength $names]} {
    set_net_routing -layers $::long_net_layers [get_nets $names]
  }
  puts "repair: [llength $names] signal nets over $::long_net_span um on $::long_net_layers"
}
