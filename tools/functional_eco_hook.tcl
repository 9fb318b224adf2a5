# Routed repair of the functional ECO by the router's own loop

# Repair with the patch's cells alone: the start cells are held by the stage, and no late long net
# is routed again on faster layers, since those nets belong to the frozen layout.
unset_dont_use $hold_cells
repair_routed_timing -rounds 3 -skip_layers -setup_margin $eco_setup_floor -hold_margin $eco_hold_floor \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -droute_end_iter $route_iterations -output_drc $reports/eco_repair_drc.rpt]
set_dont_use $hold_cells
