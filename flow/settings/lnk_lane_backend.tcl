# Lane partition settings from the clock tree on

# Clock tree
# Clock buffers are SLVT, kept out of every other step, to bring the receive tree to its capture
# flops within the budget.
set clock_wire_layer M5
set clock_vt SL
set clock_lef $platform_dir/lef/asap7sc7p5t_28_${clock_vt}_1x_220121a.lef
foreach corner {slow fast typical} stem {SS FF TT} {
  set clock_libs($corner) $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${clock_vt}VT_${stem}_nldm_220122.lib.gz
}
set clock_buffers [lmap size {6f 12f 16f} {string cat BUFx $size _ASAP7_75t_ $clock_vt}]
set clock_gate_cell ICGx5_ASAP7_75t_R
set gate_span 30
set gate_copies_max 8
set clock_root_buffer BUFx16f_ASAP7_75t_$clock_vt
set clock_max_skew 30
set clock_max_slew 70
set clock_trunk_spacing 2
set capture_clock_buffer BUFx16f_ASAP7_75t_$clock_vt
set launch_clock_buffer BUFx16f_ASAP7_75t_$clock_vt
set scan_clock_buffer BUFx12f_ASAP7_75t_$clock_vt
set scan_split_buffer BUFx2_ASAP7_75t_R
set tx_scan_delay_cell HB3xp67_ASAP7_75t_R
set fclk_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_margin 10
set hold_margin 5
# Scan hold floor (ps) of the routed repair: the spare clusters left two scan hops inside the
# FIFO entries under release 1.1's 7.3 ps of hold at FF, and sign-off reads them a little worse
# than the flow.
set eco_scan_hold_floor 9

# Global routing
set signal_layers M2-M5
set clock_layers M4-M5
set layer_adjustments {M2 0.2 M3 0.05 M4 0.1 M5 0.05}
set route_congestion_rounds 100

# Detailed routing
set route_iterations 64

# Fill
set fill_cells {}
foreach vt [concat $vt_flavors $clock_vt] {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Views and final timing
set extraction_rules $platform_dir/rcx_patterns.rules
set cell_gds [lmap vt [concat $vt_flavors $clock_vt] {string cat $platform_dir/gds/asap7sc7p5t_28_ $vt _220121a.gds}]
set view_lefs [list $clock_lef]
set black_box_masters {}
