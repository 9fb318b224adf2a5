# Routed repair of the top by the router's own loop

# Repair on extracted wires in rounds, moving late long nets to faster layers first and the
# clocks of late registers at the end, and undo a round that loses
# The margins cover the few picoseconds by which the sign-off extraction reads the top otherwise
# than the flow's, at the slow corner for setup and at the fast one for the scan chains' hold, and
# area is cheap at the top's 12% utilization.
unset_dont_use $hold_cells
set_opt_config -area_per_period 20
repair_routed_timing -rounds 4 -all_gains -setup_margin 25 -hold_margin 14 \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -droute_end_iter $route_iterations -output_drc $reports/5_4_eco_drc.rpt]
