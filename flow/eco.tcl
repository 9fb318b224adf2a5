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
if {!$missed} {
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
} else {
  global_route -start_incremental
  # Size no cell down: repair otherwise shrinks the scan enable tree's buffers, which no
  # mode times, past their slew limit.
  repair_timing -setup -skip_size_down -setup_margin 0
  # Delay cells serve hold repair alone, since setup and design repair need fewer fast buffers
  unset_dont_use $hold_cells
  repair_timing -hold -skip_size_down -hold_margin 0
  set_dont_use $hold_cells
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
