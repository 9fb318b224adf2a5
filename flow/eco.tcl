# Timing repair on the routed, filled database

set clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] backend_procs.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]
set block [ord::get_db_block]

# Time the extracted layout
set_cut_resistances
extract_parasitics -for_timing -ext_model_file $extraction_rules
constrain_on_tree
report_stage 5_4_eco_found
# A level may ask for slack floors (ps) above zero, where the sign-off extraction reads it a few
# ps worse than the flow's; below a floor in any scene the repair runs.
set setup_floor [expr {[info exists eco_setup_floor] ? $eco_setup_floor : 0}]
set hold_floor [expr {[info exists eco_hold_floor] ? $eco_hold_floor : 0}]
set missed 0
foreach scene $scenes {
  if {[worst_slack -max -scene $scene] < $setup_floor || [worst_slack -min -scene $scene] < $hold_floor} {
    set missed 1
  }
}

# Find the scan inputs under the level's scan hold floor (ps) in any scene
# Each gets one delay cell of its own. A scan input's path has most of the cycle for setup, so the
# cell costs the function nothing, where general hold repair also pads the paths that bound setup.
set scan_hops [dict create]
if {[info exists eco_scan_hold_floor]} {
  foreach scene $scenes {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $eco_scan_hold_floor] {
      set pin [get_property $path_end endpoint]
      set name [get_full_name $pin]
      if {[string match */SI $name]} {
        dict set scan_hops $name $pin
      }
    }
  }
  puts "eco: [dict size $scan_hops] scan inputs under $eco_scan_hold_floor ps of hold"
}
if {!$missed && [dict size $scan_hops] == 0} {
  puts "eco: setup at least $setup_floor ps and hold at least $hold_floor ps in every scene, nothing to repair"
  save_stage 5_4_eco
  exit 0
}

# Note where every cell stands, to find what the repair moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getOrigin] [[$inst getMaster] getName]]
}

# Repair on the extracted wires, with the fillers out of the way
# Where the tools give a level a routed repair loop of their own, its hook does the repair and the
# routing.
remove_fillers
hold_scan_enable_tree 1

if {[info exists ::env(FLOW_ECO_HOOK)] && $::env(FLOW_ECO_HOOK) ne ""} {
  source $::env(FLOW_ECO_HOOK)

  # Size up the buffers of the scan enable tree and of the reset trees by the slew at their loads
  # Both modes hold scan_en constant, so the routed repair leaves its tree alone, yet its rounds
  # reroute the tree's leaf wires, and the reset trees' long leaf wires fare the same. Sign-off's
  # extraction read those slews 2.7 to 4.1 times the flow's at gate and register pins (up to
  # 420 ps against the limit of 320 ps), and 6.4 times at a lane's scan_en pin (limit 263 ps), so
  # a buffer is sized one step up over 70 ps at SS and two over 100 ps, or over 35 and 50 ps
  # where it drives a lane.
  set larger [dict create BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R \
    BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
    BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getOrigin] [[$inst getMaster] getName]]
  }
  set queue [list [[$block findBTerm scan_en] getNet]]
  foreach inst [$block getInsts] {
    if {[string match u_*_reset_sync/* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  set sized 0
  set worst 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set slowest 0
    set drives_lane 0
    set sta_net [get_nets -quiet [string map {[ \[ ] \]} [$net getName]]]
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      set slowest [expr {max($slowest, [get_property $pin slew_max])}]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set drives_lane 1
      }
    }
    set worst [expr {max($worst, $slowest)}]
    set one_step [expr {$drives_lane ? 35 : 70}]
    set two_steps [expr {$drives_lane ? 50 : 100}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && $slowest > $one_step} {
        foreach step [expr {$slowest > $two_steps ? {1 2} : {1}}] {
          if {[dict exists $larger [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster [dict get $larger [[$inst getMaster] getName]]]
          }
        }
        incr sized
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set lib_cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
      if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  puts "eco: worst scan enable and reset slew [format %.1f $worst] ps, $sized buffers sized up"
  if {$sized} {
    global_route -start_incremental
    detailed_placement
    set touched [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getOrigin] [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
    foreach net [dict values $touched] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: [dict size $touched] nets rerouted after sizing"
    global_route -end_incremental
    detailed_route -output_drc $reports/5_4_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  }
} else {
  global_route -start_incremental
  if {$missed} {
    # Size no cell down: repair otherwise shrinks the scan enable tree's buffers, which no
    # mode times, past their slew limit.
    repair_timing -setup -skip_size_down -setup_margin 0
    # Delay cells serve hold repair alone, since setup and design repair need fewer fast buffers
    unset_dont_use $hold_cells
    repair_timing -hold -skip_size_down -hold_margin 0
    set_dont_use $hold_cells
  }

  # Put a delay cell in front of each scan input found short of hold
  set count 0
  dict for {name pin} $scan_hops {
    set iterm [$block findITerm $name]
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell [lindex $hold_cells 0] -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins [list $pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_hold_$count -net_name scan_hold_net_$count
    incr count
  }
  detailed_placement

  # Reroute every net on a new, moved or resized cell
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getOrigin] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental
  detailed_route -output_drc $reports/5_4_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

hold_scan_enable_tree 0

# Fill again and time the result
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 5_4_eco
extract_parasitics -for_timing -ext_model_file $extraction_rules
constrain_on_tree
report_stage 5_4_eco
