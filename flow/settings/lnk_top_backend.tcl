# Top level settings from the clock tree on

# Clock tree
# Clock buffers are SLVT, kept out of every other step, as in the lane.
set clock_wire_layer M5
set clock_vt SL
set clock_lef $platform_dir/lef/asap7sc7p5t_28_${clock_vt}_1x_220121a.lef
foreach corner {slow fast typical} stem {SS FF TT} {
  set clock_libs($corner) $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${clock_vt}VT_${stem}_nldm_220122.lib.gz
}
set clock_buffers [lmap size {6f 12f 16f} {string cat BUFx $size _ASAP7_75t_ $clock_vt}]
set clock_gate_cell ICGx5_ASAP7_75t_R
set gate_span 40
set gate_copies_max 8
set clock_root_buffer BUFx16f_ASAP7_75t_$clock_vt
set scan_clock_buffer BUFx12f_ASAP7_75t_$clock_vt
set ring_scan_stages 4
set ring_scan_delay_cells {HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set ring_scan_delay_max 40
# The plan puts the top's flops and SRAM clock pins at 450 to 590 ps; the target is their latest
# arrival by the placement estimate, which read 19 ps above the routed top's
set core_clk_delay_cells {HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set core_clk_latest_target 560.0
set core_clk_delay_max 12
set sram_master_pattern fakeram*
set phy_buffer_cell BUFx4_ASAP7_75t_R
set phy_clock_buffer_cell BUFx4_ASAP7_75t_$clock_vt
set clock_max_skew 40
set clock_max_slew 70
set clock_trunk_spacing 2
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_margin 10
set hold_margin 5

# Global routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustments {M2 0.2 M3 0.1 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set route_congestion_rounds 100

# Detailed routing
set route_iterations 64

# Routed repair
# The sign-off extraction reads the top's hold at FF about 3 ps worse than the flow's (6.4 ps
# against 9.4 ps in the first layout of release 1.1, 8.5 ps against 11.2 ps on the scan hops of
# the eleven staging entries), so the routed repair runs until the flow reads at least the
# setup margin of release 1.0 (11.8 ps at the flops) and the hold floor of release 1.2 (10.2 ps)
# with that gap added.
set eco_setup_floor 12
set eco_hold_floor 14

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
set black_box_masters {fakeram_256x128}
