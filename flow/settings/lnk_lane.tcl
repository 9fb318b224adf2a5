# Lane partition settings

# Synthesis
set top_module lnk_lane
set keep_modules {lnk_clock_mux lnk_fclk_gen lnk_sync lnk_reset_sync lnk_clock_gate}
set blackbox_modules {}
set clock_ports {core_clk rx_fclk tx_clk ring_clk}

# Floorplan
set core_utilization 0.58
set die_aspect 2.0
# Outline fixed at RTL freeze, width and height in um
set die_size {49.788 99.63}
set core_margin 1.08
set min_routing_layer M2
set max_routing_layer M5
set pin_layer_north M5
set pin_layer_south M5
set pin_layer_west M4
set pin_layer_east M4
set pin_corner_keepout 2.0

# Power grid
set rail_layers {M1 M2}
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.5

# Scan
set scan_chains 2
set scan_band_height 4.0
set scan_clock_port core_clk
# The scan enable switches at the shift clock, so a buffer can take many loads
set scan_enable_fanout 48
set scan_enable_trunk_fanout 16
# The lane's flops stand close, so a cluster of 48 is mostly pins and its slew stays under the
# limit (294 ps at SS at worst, run recover-5); the load bound, in fF with the wire at 0.2 fF per um,
# only splits a cluster that spreads
set scan_enable_max_load 80
set scan_enable_trunk_max_load 200
set scan_enable_pin_load 1.0
set scan_enable_wire_load 0.2
set scan_trunk_buffer_cell BUFx6f_ASAP7_75t_R

# Placement
set port_register_ports {rx_data tx_data}
set port_register_rows 6
set place_density 0.70
# No fanout limit for design repair: at 24 it strung high-fanout nets into chains of buffers,
# which setup repair then had to rebuild
set max_fanout 0
set setup_margin 0

# Picture
set picture_width 1000

# Spares
# The port register rows under the PHY pins stay free of spares.
set spare_reach 30.0
set spare_margin 1.0
set spare_edge_margin 2.0
set spare_bottom_rows 6
