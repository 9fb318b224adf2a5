# Detailed placement and setup repair

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Free the port registers that global placement held, and legalize
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
estimate_parasitics -placement
detailed_placement

# Repair setup on the legal placement, then legalize the changes
route_long_nets_high
hold_scan_enable_tree 1
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
hold_scan_enable_tree 0
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_5_place_detail
