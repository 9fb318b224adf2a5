# Final database, netlist and timing

set clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] backend_procs.tcl]

# Write the database before extraction, which drops the router's patches
save_stage 6_final
set physical_cells [concat $tap_cell $fill_cells]
write_verilog -remove_cells $physical_cells $results/6_final.v

# Time the extracted layout at both corners
set_cut_resistances
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
constrain_on_tree
report_stage 6_final
foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/6_final_setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/6_final_hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.txt
