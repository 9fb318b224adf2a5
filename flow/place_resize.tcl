# Timing-driven placement and repair

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]

# Place again with the chains, driven by timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
global_placement -incremental -timing_driven -density $place_density -skip_io

# Build the scan enable tree by place, level by level
# Repair leaves the scan enable alone because both modes hold it constant, and it sees no slew on
# it for the same reason. The shift clock is slow, so each buffer takes a compact cluster of loads:
# the loads are halved along the longer side of their box until a group fits one buffer by count
# and by its estimated load of pins and wire.
proc group_load {loads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set wire [expr {max($width + $height, 0.8 * sqrt([llength $loads] * $width * $height))}]
  return [expr {[llength $loads] * $::scan_enable_pin_load + $wire * $::scan_enable_wire_load}]
}

proc split_by_place {loads fanout max_load} {
  set count [llength $loads]
  if {$count <= 1 || ($count <= $fanout && [group_load $loads] <= $max_load)} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set groups [expr {max(2, int(ceil($count / double($fanout))))}]
  set half [expr {min($count - 1, int(ceil($groups / 2.0)) * int(ceil($count / double($groups))))}]
  return [concat [split_by_place [lrange $loads 0 [expr {$half - 1}]] $fanout $max_load] \
    [split_by_place [lrange $loads $half end] $fanout $max_load]]
}

proc buffer_by_place {net_name level} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  set fanout [expr {$level == 0 ? $::scan_enable_fanout : $::scan_enable_trunk_fanout}]
  set max_load [expr {$level == 0 ? $::scan_enable_max_load : $::scan_enable_trunk_max_load}]
  set cell [expr {$level == 0 ? $::scan_buffer_cell : $::scan_trunk_buffer_cell}]
  if {[llength $loads] <= $fanout && [group_load $loads] <= $max_load} {
    return
  }
  set groups [split_by_place $loads $fanout $max_load]
  if {[llength $groups] == [llength $loads]} {
    return
  }
  set group 0
  foreach members $groups {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y inst pin
      lappend pins [get_pins "[$inst getName]/$pin"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    set location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
    insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins -location $location \
      -buffer_name "scan_en_buffer_${level}_$group" -net_name "scan_en_${level}_$group"
    incr group
  }
  puts "place: scan_en level $level, $group buffers"
  buffer_by_place $net_name [expr {$level + 1}]
}
set scan_enable [get_full_name [get_nets -of_objects [get_ports scan_en]]]
buffer_by_place $scan_enable 0

# Repair slew, load and fanout
route_long_nets_high
if {$max_fanout > 0} {
  set_max_fanout $max_fanout [current_design]
}
estimate_parasitics -placement
repair_design
report_design_area
report_worst_slack -max
report_tns

save_stage 3_4_place_resize

# Write the netlist, and a copy without the scan outputs, which the RTL ties low
write_verilog -remove_cells $tap_cell $results/3_4_place_resize.v
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $tap_cell $results/3_4_place_resize.noscan.v
