# Functional ECO on the routed top

set clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] backend_procs.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_ECO_PATCH)

source [file join [file dirname [info script]] eco_apply.tcl]

proc buffer_tree {net} {
  set nets [list $net]
  set front [list $net]
  while {[llength $front]} {
    set front [lassign $front current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        continue
      }
      set lib_cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
      if {[get_property $lib_cell is_inverter] || [[$inst getMaster] getName] in $::clock_buffers} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend front [$output getNet]
        }
      }
    }
  }
  return $nets
}
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Note every start cell, its place and its status
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getOrigin] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start] cells in the start layout"

# Open the incremental route before any edit
global_route -start_incremental
set touched [dict create]

# Apply the patch, with the new registers as scan flops
apply_patch $patch $scan_flop_map

# Drop the nets left with no pin
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# Aim each new cell at the middle of the start cells that it connects to
set targets [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $start [$peer getName]]} {
          lassign [location $peer] x y
        } elseif {[dict exists $targets [$peer getName]]} {
          lassign [dict get $targets [$peer getName]] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set targets [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Read each signal of a new cell from the nearest point of its buffer tree
# Repair has put buffers between many drivers and their far loads, so the driver's own net can lie
# far from the new cell, and its driver is sized for one near load.
set retapped 0
foreach inst $new_insts {
  if {![dict exists $targets [$inst getName]]} {
    continue
  }
  lassign [dict get $targets [$inst getName]] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set best $net
    set best_distance -1
    foreach candidate [buffer_tree $net] {
      set driver [net_driver $candidate]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [location [$driver getInst]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      touch $best
      incr retapped
    }
  }
}
puts "eco: $retapped inputs of new cells read from a nearer buffer of their signal"

# Hang each new register on the nearest leaf of its clock tree
# The leaves are the nets behind the tree's buffers that reach register clock pins, never behind a
# clock gate, so the new flops see the same clock as their neighbours.
set clock_net NULL
foreach addition [dict get $patch added] {
  if {[dict exists $scan_flop_map [dict get $addition master]]} {
    set clock_net [find_net [dict get $addition pins CLK]]
    break
  }
}
set leaves {}
set front [list $clock_net]
while {[llength $front]} {
  set front [lassign $front net]
  set clocked 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [[$inst getMaster] getName] in $clock_buffers} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend front [$output getNet]
        }
      }
    } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      set clocked 1
    }
  }
  if {$clocked} {
    lappend leaves $net
  }
}
if {![llength $leaves]} {
  error "eco: no leaf found below [$clock_net getName]"
}
puts "eco: [llength $leaves] leaves of the tree below [$clock_net getName]"
foreach inst $new_registers {
  lassign [dict get $targets [$inst getName]] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [location [[net_driver $leaf] getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  touch $best
  puts [format "eco: %s clocked from %s, %.1f um from its buffer" [$inst getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Stitch the new registers into the chain of the nearest scan flop on the same tree
set scan_masters [dict values $scan_flop_map]
set anchor ""
set anchor_distance 0
lassign [dict get $targets [[lindex $new_registers 0] getName]] x y
foreach leaf $leaves {
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [[$inst getMaster] getName] ni $scan_masters || $inst in $new_registers} {
      continue
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      continue
    }
    lassign [location $inst] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$anchor eq "" || $distance < $anchor_distance} {
      set anchor $inst
      set anchor_distance $distance
    }
  }
}
set keyed [lmap inst $new_registers {list [lindex [dict get $targets [$inst getName]] 0] $inst}]
set order [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
set chain_in [[$anchor findITerm SI] getNet]
[$anchor findITerm SI] disconnect
foreach inst $order {
  [$inst findITerm SI] connect $chain_in
  [$inst findITerm SE] connect [[$anchor findITerm SE] getNet]
  set chain_in [[$inst findITerm QN] getNet]
}
[$anchor findITerm SI] connect $chain_in
foreach inst $order {
  foreach pin {SI SE} {
    touch [[$inst findITerm $pin] getNet]
  }
}
touch $chain_in
puts "eco: [llength $order] registers stitched ahead of [$anchor getName], [format %.1f [expr {double($anchor_distance) / $dbu}]] um away"

# Clear the fill where the new cells go
set fill_removed 0
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set x_low [expr {$x - 3 * $width - 4 * $site_height}]
  set x_high [expr {$x + 3 * $width + 4 * $site_height}]
  set y_low [expr {$y - 2 * $site_height}]
  set y_high [expr {$y + 2 * $site_height}]
  foreach filler [$block getInsts] {
    if {[[$filler getMaster] getName] ni $fill_cells} {
      continue
    }
    set box [$filler getBBox]
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      odb::dbInst_destroy $filler
      incr fill_removed
    }
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $site_height / 2}]
  $inst setPlacementStatus PLACED
}
puts "eco: $fill_removed fill cells taken out where the new cells go"

# Place the new cells with every start cell locked
proc lock_start_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc release_start_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $::start $name] 2]
    }
  }
}
lock_start_cells
detailed_placement
release_start_cells

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# Route the nets that the patch touched
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Time the routed patch
set_cut_resistances
extract_parasitics -for_timing -ext_model_file $extraction_rules
constrain_on_tree
set missed 0
foreach scene $scenes {
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  puts [format "eco: routed patch, %s setup %.1f ps, hold %.1f ps" $scene $setup $hold]
  if {$setup < $eco_setup_floor || $hold < $eco_hold_floor} {
    set missed 1
  }
}

# Repair below the slack floors with new and resized new cells alone
# Every start cell is held and locked, so repair sizes only the patch's cells and adds its buffers
# in the room cleared for the patch.
if {$missed} {
  set held_before [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      dict set held_before [$inst getName] [$inst isDoNotTouch]
      $inst setDoNotTouch 1
    }
  }
  lock_start_cells
  if {[info exists ::env(FLOW_ECO_HOOK)] && $::env(FLOW_ECO_HOOK) ne ""} {
    source $::env(FLOW_ECO_HOOK)
  } else {
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_floor
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_floor
    set_dont_use $hold_cells
    detailed_placement
    foreach inst [$block getInsts] {
      if {![dict exists $start [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_repair_drc.rpt -droute_end_iter $route_iterations -verbose 1
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $held_before $name]} {
      $inst setDoNotTouch [dict get $held_before $name]
    }
  }
  release_start_cells
}

# Take out fill that the repair laid under a start filler's name, so that no start name moves
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $fill_cells && [dict exists $start $name]
      && [list [$inst getOrigin] [[$inst getMaster] getName]] ne [lrange [dict get $start $name] 0 1]} {
    odb::dbInst_destroy $inst
    incr renamed
  }
}
puts "eco: $renamed fill cells taken out that stood under a start filler's name"

# Fill the gaps again
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose

# Count what moved
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    continue
  }
  lassign [dict get $start $name] origin master
  if {[$inst getOrigin] ne $origin} {
    incr moved
    puts "eco: moved $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && [[$inst getMaster] getName] ni $fill_cells} {
    incr added
  }
}
puts "eco: $moved start cells moved, $resized resized, $added cells added besides fill"
save_stage 5_4_eco

# Time the result
extract_parasitics -for_timing -ext_model_file $extraction_rules
constrain_on_tree
report_stage 5_4_eco
