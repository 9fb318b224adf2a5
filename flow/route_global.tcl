# Global routing and repair on the routes

set clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] backend_procs.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]

# Route with the capacity of each layer cut for the detailed router
route_long_nets_high
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc route_figures {log} {
  set usage -1
  set overflow -1
  foreach line [split $log "\n"] {
    regexp {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} [string trim $line] -> usage overflow
  }
  return [list $usage $overflow]
}
with_output_to_variable route_log {
  global_route -allow_congestion -verbose -congestion_iterations $route_congestion_rounds \
    -congestion_report_file $reports/5_1_grt_congestion.rpt
}
puts $route_log
lassign [route_figures $route_log] usage overflow
puts "grt: usage $usage%, overflow $overflow"

# Repair setup and hold with the routed wires, then route again for the new cells
estimate_parasitics -global_routing
constrain_on_tree
report_stage 5_1_grt_routed
repair_design -case_ports
hold_scan_enable_tree 1
# Size no cell down: repair otherwise shrinks the scan enable tree's buffers, which no
# mode times, past their slew limit.
repair_timing -setup -skip_size_down -setup_margin $setup_margin
# Delay cells serve hold repair alone, since setup and design repair need fewer fast buffers
unset_dont_use $hold_cells
repair_timing -hold -skip_size_down -hold_margin $hold_margin
set_dont_use $hold_cells
hold_scan_enable_tree 0
detailed_placement
with_output_to_variable route_log {
  global_route -allow_congestion -verbose -congestion_iterations $route_congestion_rounds \
    -congestion_report_file $reports/5_1_grt_congestion.rpt
}
puts $route_log
lassign [route_figures $route_log] usage overflow

estimate_parasitics -global_routing
constrain_on_tree
report_stage 5_1_grt
set figures [open $reports/5_1_grt.figures.txt a]
puts $figures "5_1_grt: usage $usage%, overflow $overflow"
close $figures
puts "figure: 5_1_grt: usage $usage%, overflow $overflow"
save_stage 5_1_grt

# Hold detailed routing back while global routing overflows
if {$overflow != 0} {
  puts "grt: overflow $overflow, see $reports/5_1_grt_congestion.rpt"
  exit 1
}
