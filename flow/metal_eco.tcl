# Functional ECO of the routed top in the metal and via layers alone, on its spare cells
#
# Opens the start database (release 1.3.1's routed top, whose files make has checked against the
# release hashes), times it on sign-off's extraction, assigns the patch's cells to spare cells
# (flow/eco_spares.py), cuts each used input from its cluster's tie net and joins the new nets,
# destroys the wires of the changed nets alone, routes them incrementally, and times the result.
# No cell is added, removed, resized or moved.

set clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] backend_procs.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]
source [file join [file dirname [info script]] eco_parasitics.tcl]
source [file join [file dirname [info script]] eco_dump.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stop_after [expr {[info exists ::env(ECO_STOP_AFTER)] ? $::env(ECO_STOP_AFTER) : ""}]

# Worst slack of each scene, and the worst scan enable slew at each corner
proc eco_report_timing {label} {
  foreach scene $::scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 3 -format full_clock_expanded \
      -fields {cap slew fanout} -digits 1 > $::reports/eco_${label}_setup_$scene.txt
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format full_clock_expanded \
      -fields {cap slew fanout} -digits 1 > $::reports/eco_${label}_hold_$scene.txt
    puts [format "eco: %s %s setup %.1f ps hold %.1f ps" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  eco_with_scan_enable_free {
    foreach corner $::corners {
      with_output_to_variable text {report_check_types -max_slew -max_capacitance -scenes $corner -violators -digits 1}
      set count [regexp -all -line {VIOLATED} $text]
      puts "eco: $label $corner $count slew or load violations (scan enable free)"
      if {$count} {
        puts $text
      }
    }
  }
}

# Each path through a used spare, with its slack at every scene
proc eco_report_spare_paths {label file} {
  set out [open $file w]
  puts $out "# $label: worst path through each pin of a used spare, written by flow/metal_eco.tcl"
  puts $out "spare\tpin\tscene\tsetup_ps\thold_ps"
  set worst_setup 1e9
  set worst_hold 1e9
  foreach name $::eco_used {
    foreach pin [get_pins -quiet -of_objects [get_cells [string map {[ \\[ ] \\]} $name]]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set pin_name [get_property $pin lib_pin_name]
      foreach scene $::scenes {
        set setup [eco_slack_through $pin max $scene]
        set hold [eco_slack_through $pin min $scene]
        if {$setup eq "" && $hold eq ""} {
          continue
        }
        puts $out [join [list $name $pin_name $scene $setup $hold] \t]
        if {$setup ne "" && $setup < $worst_setup} { set worst_setup $setup }
        if {$hold ne "" && $hold < $worst_hold} { set worst_hold $hold }
      }
    }
  }
  close $out
  puts [format "eco: %s paths through used spares: worst setup %.1f ps, worst hold %.1f ps (%s)" \
    $label $worst_setup $worst_hold $file]
}

proc eco_slack_through {pin delay scene} {
  set paths [find_timing_paths -through $pin -path_delay $delay -scenes $scene -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Time the start on sign-off's extraction
eco_read_parasitics $::env(ECO_SPEF_DIR)
eco_report_timing start

# Assign the patch's cells to spares
eco_write_dump $::env(ECO_PATCH_JSON) $results/eco_dump.tsv
set plan_log [exec env PYTHONHASHSEED=0 python3 $::env(FLOW_DIR)/eco_spares.py --patch $::env(ECO_PATCH_JSON) --dump $results/eco_dump.tsv \
  --scan-flop-map $scan_flop_map --tcl $results/eco_plan.tcl --json $results/spares_used.json \
  {*}[expr {[info exists ::env(ECO_SPARE_OPTIONS)] ? $::env(ECO_SPARE_OPTIONS) : ""}] 2>@1]
puts $plan_log
source $results/eco_plan.tcl
if {$stop_after eq "plan"} {
  exit 0
}

# Note every cell's master, place, orientation and status, which the edit must leave as they are
proc eco_cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}
set cells_before [eco_cell_state]

# Connect the plan
global_route -start_incremental
set touched [dict create]
foreach name $eco_plan_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name is already in the start"
  }
  odb::dbNet_create $block $name
}
set eco_used {}
proc eco_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: no instance $inst_name or net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    # The spares' tie nets are held against repair; the ECO alone cuts inputs from them
    set net_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $net_held
  }
  $iterm connect $net
  dict set ::touched $net_name $net
  $inst setDoNotTouch $held
}
foreach item $eco_plan_pins {
  lassign $item inst_name pin net_name
  eco_connect $inst_name $pin $net_name
  if {$inst_name ni $eco_used} {
    lappend eco_used $inst_name
  }
}
foreach item $eco_plan_moves {
  eco_connect {*}$item
}
puts "eco: [llength $eco_used] spares connected, [llength $eco_plan_moves] frozen pins moved, [dict size $touched] nets changed"

# Every spare input left on its tie net stays there; a used spare has no input left on it
foreach name $eco_used {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_tie [[$iterm getNet] getName]]} {
      error "eco: [$iterm getName] of a used spare is still tied"
    }
  }
}

# Trace each new clock pin to the root, and stop on a clock gate (design review DR-18)
# The trace follows every input of each cell that it meets back to the ports; a clock gate anywhere
# on the way fails the stage, and the cells and ports met are printed.
foreach name $eco_used {
  set clk [[$block findInst $name] findITerm CLK]
  if {$clk eq "NULL"} {
    continue
  }
  set queue [list [$clk getNet]]
  set seen [dict create]
  set cells {}
  set ports {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      lappend ports [$port getName]
    }
    set driver [eco_net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || $master eq $clock_gate_cell || [$inst findITerm GCLK] ne "NULL"} {
      error "eco: the clock of $name passes the clock gate [$inst getName] ($master)"
    }
    lappend cells "[$inst getName] ($master)"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  if {![llength $ports]} {
    error "eco: the clock of $name reaches no port"
  }
  puts "eco: clock of $name: [llength $cells] cells, no clock gate, from [join [lsort -unique $ports] {, }]: [join $cells { <- }]"
}

# Destroy the wires of the changed nets alone, and route them again
set long_nets {}
foreach {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 1 && [$net getSigType] eq "SIGNAL" && ![string match spare_*_tie $name] && [info exists long_net_span]} {
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > $long_net_span && $name in $eco_plan_new_nets} {
      lappend long_nets $name
    }
  }
}
if {[llength $long_nets]} {
  set_net_routing -layers $long_net_layers [get_nets [lmap n $long_nets {string map {[ \\[ ] \\]} $n}]]
}
puts "eco: [dict size $touched] nets to route again, [llength $long_nets] new ones over $long_net_span um on $long_net_layers"
set fd [open $results/eco_nets.txt w]
puts $fd [join [lsort [dict keys $touched]] \n]
close $fd
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Time on the global routes: sign-off's parasitics for every other net
eco_estimate_new_wires [dict keys $touched] $results/estimate_grt
eco_report_timing global_route
eco_report_spare_paths global_route $reports/eco_spare_paths_grt.tsv
# Repair hold with spare inverter pairs
# The flags load the clock leaf of rx_addr_drop, whose sinks then take their clock a few ps later;
# a scan input fed straight from a register on another leaf loses that much hold. Such a link gets
# two spare inverters next to its scan input, which cost the function nothing: shift has hundreds
# of ps of setup slack. A functional endpoint with over 150 ps of setup slack at the slow corner
# takes a pair too; any other endpoint under the target is reported and left to the run record.
set hold_target [expr {[info exists eco_hold_target] ? $eco_hold_target : 12.0}]
# A functional endpoint takes an inverter pair only where its setup slack leaves room for it
set hold_setup_floor 150.0
proc eco_free_spares {master} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [[$inst getMaster] getName] ne $master || $name in $::eco_used} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_tie [[$iterm getNet] getName]])} {
        set tied 0
      }
    }
    if {$tied} {
      lappend free $inst
    }
  }
  return $free
}
proc eco_nearest {insts x y} {
  set best ""
  set best_distance 1e18
  foreach inst $insts {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
set hold_links [dict create]
set hold_other 0
foreach scene $scenes {
  if {![string match *fast $scene]} {
    continue
  }
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $hold_target] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path_end slack]
    if {[dict exists $hold_links $name]} {
      continue
    }
    set iterm [$block findITerm $name]
    set driver [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "NULL" : [eco_net_driver [$iterm getNet]]}]
    set setup_paths [find_timing_paths -to $pin -path_delay max -scenes [lindex $corners 0] -group_path_count 1]
    set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e6}]
    if {[string match */SI $name] && $driver ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
      dict set hold_links $name $iterm
      puts [format "eco: hold %.1f ps at %s in %s, a scan link" $slack $name $scene]
    } elseif {$setup > $hold_setup_floor && $driver ne "NULL"} {
      dict set hold_links $name $iterm
      puts [format "eco: hold %.1f ps at %s in %s, setup slack %.1f ps at the slow corner" $slack $name $scene $setup]
    } else {
      incr hold_other
      puts [format "eco: hold %.1f ps at %s in %s, no scan link, left" $slack $name $scene]
    }
  }
}
if {[dict size $hold_links]} {
  set free [eco_free_spares INVx1_ASAP7_75t_R]
  set hold_file [open $results/hold_spares.tsv w]
  set count 0
  set touched [dict create]
  global_route -start_incremental
  dict for {name iterm} $hold_links {
    lassign [$iterm getAvgXY] found x y
    set pair {}
    # The first inverter joins the driver's net, which may be a functional one: it must stand
    # within 12 um of the endpoint, or 25 um where the driver's paths have over 150 ps of setup
    # slack at the slow corner, or the repair would load that net with a long new branch
    set first [eco_nearest $free $x $y]
    if {$first eq ""} {
      error "eco: no free spare inverter for the hold of $name"
    }
    set box [$first getBBox]
    set reach [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    set driver_iterm [eco_net_driver [$iterm getNet]]
    set driver_pin [get_pins -quiet [[$driver_iterm getInst] getName]/[[$driver_iterm getMTerm] getName]]
    set driver_paths [expr {$driver_pin eq "" ? {} : [find_timing_paths -through $driver_pin -path_delay max -scenes [lindex $corners 0] -group_path_count 1]}]
    set driver_setup [expr {[llength $driver_paths] ? [get_property [lindex $driver_paths 0] slack] : 1e6}]
    set limit [expr {$driver_setup > $hold_setup_floor ? 25.0 : 12.0}]
    if {$reach > $limit} {
      puts [format "eco: hold at %s left, the nearest free spare inverter lies %.1f um away" $name $reach]
      incr hold_other
      continue
    }
    foreach step {1 2} {
      set inst [eco_nearest $free $x $y]
      set free [lsearch -all -inline -not -exact $free $inst]
      lappend pair [$inst getName]
      lappend eco_used [$inst getName]
    }
    incr count
    set old [[$iterm getNet] getName]
    odb::dbNet_create $block eco_net_hold_${count}_a
    odb::dbNet_create $block eco_net_hold_${count}_b
    eco_connect [lindex $pair 0] A $old
    eco_connect [lindex $pair 0] Y eco_net_hold_${count}_a
    eco_connect [lindex $pair 1] A eco_net_hold_${count}_a
    eco_connect [lindex $pair 1] Y eco_net_hold_${count}_b
    eco_connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] eco_net_hold_${count}_b
    puts $hold_file [join [list [lindex $pair 0] eco_hold_${count}_first $name] \t]
    puts $hold_file [join [list [lindex $pair 1] eco_hold_${count}_second $name] \t]
    puts "eco: hold repair $count: $name behind [join $pair { and }]"
  }
  close $hold_file
  foreach {net_name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set all_touched [lsort -unique [concat [split [string trim [read [set fd [open $results/eco_nets.txt]]]] \n] [dict keys $touched]]]
  close $fd
  set fd [open $results/eco_nets.txt w]
  puts $fd [join $all_touched \n]
  close $fd
  set plan_log [exec env PYTHONHASHSEED=0 python3 $::env(FLOW_DIR)/eco_spares.py --merge-hold $results/hold_spares.tsv \
    --json $results/spares_used.json 2>@1]
  puts $plan_log
  eco_estimate_new_wires $all_touched $results/estimate_hold
  eco_report_timing hold_repair
  set touched [dict create]
  foreach name $all_touched {
    dict set touched $name [$block findNet $name]
  }
}
set hold_pairs [expr {[info exists count] ? $count : 0}]
puts "eco: $hold_pairs inverter pairs for hold, of [dict size $hold_links] endpoints chosen for one; $hold_other endpoints under $hold_target ps left"

if {$stop_after eq "grt"} {
  save_stage 5_5_metal_eco_grt
  exit 0
}

detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

# The edit moves no cell and changes no master
set cells_after [eco_cell_state]
set changed 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    puts "eco: FAIL $name changed: $state"
    incr changed
  }
}
if {$changed || [dict size $cells_after] != [dict size $cells_before]} {
  error "eco: $changed cells changed, [expr {[dict size $cells_after] - [dict size $cells_before]}] added"
}
puts "eco: all [dict size $cells_after] cells keep their master, place, orientation and status"

eco_estimate_new_wires [dict keys $touched] $results/estimate_route
eco_report_timing detailed_route
eco_report_spare_paths detailed_route $reports/eco_spare_paths.tsv

# Slew at the clock pin of each used spare register, which sign-off holds to its clock slew limit
foreach scene $scenes {
  if {[string match shift_* $scene]} {
    continue
  }
  set worst 0.0
  set worst_pin ""
  foreach name $eco_used {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/CLK]
    if {$pin eq ""} {
      continue
    }
    set slew [eco_pin_slew $pin $scene]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst_pin ne ""} {
    puts [format "eco: detailed_route %s worst clock slew at a used spare register %.1f ps, %s" $scene $worst $worst_pin]
  }
}
save_stage 5_5_metal_eco
