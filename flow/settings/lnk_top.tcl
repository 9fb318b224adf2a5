# Top level settings

# Synthesis
set top_module lnk_top
set keep_modules {lnk_clock_mux lnk_sync lnk_reset_sync lnk_clock_gate}
set blackbox_modules {lnk_lane}
set lane_master lnk_lane
set lane_count 8
set clock_ports {core_clk ring_clk scan_clk}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend clock_ports lane${lane}_rx_fclk lane${lane}_tx_clk
}

# Floorplan
# The logic bands grow until the top's own cells fill at most this share of the free rows.
set core_utilization 0.58
set die_aspect [expr {1.0 / 3}]
# Outline fixed at RTL freeze, width and height in um
set die_size {688.608 229.5}
set core_margin 1.08
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_north M5
set pin_layer_south M5
set pin_layer_west M4
set pin_layer_east M4
set pin_corner_keepout 4.0
set north_control_span 12.0

# Lane row and SRAM columns
set lane_channel_min 8.0
set lane_channel_max 12.0
set macro_halo 1.08
# Eight rows under the lanes hold a buffer for every PHY pin
set phy_strip_height 2.16
set band_min 20.0
set sram_pin_channel 8.0
set sram_back_gap 1.08
set sram_column_roles {bank0 bank1 bank2 bank3 replay}
# East of the last column's pin channel the die holds no logic, so it is kept free of cells
set east_channel 14.0
# In the west, cells stand in a column beside the pins and in the west logic beside lane 0 (ring
# node, registers, reset and ring clock cells), from west_logic_x to the lane row and between the
# two heights of west_logic_y; the other rows there are taken out.
set west_pin_column 6.48
set west_logic_x 66.0
set west_logic_y {78.0 142.0}

# Power grid
set rail_layers {M1 M2}
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.5
set upper_strap_layers {M6 M7}
set upper_strap_width 0.288
set upper_strap_spacing 0.096
# M6 at half the M7 pitch, for the lanes' supply, which enters through their M5 pins
set upper_strap_pitches {M6 5.4 M7 10.8}

# Scan
set scan_chains 8
set scan_band_height 10.0
set scan_clock_port core_clk
set scan_out_gate_cell AND2x2_ASAP7_75t_R
# The scan enable switches at the shift clock, so a buffer can take many loads
set scan_enable_fanout 48
set scan_enable_trunk_fanout 16
# Loads in fF that keep the tree's slew near 130 ps at SS: BUFx4 gives about 3.6 ps per fF and
# the trunk cells about half that; the wire is taken at 0.2 fF per um
set scan_enable_max_load 35
set scan_enable_trunk_max_load 60
set scan_enable_pin_load 1.5
set scan_enable_wire_load 0.2
set scan_trunk_buffer_cell BUFx8_ASAP7_75t_R

# Placement
# Wires are estimated as M4 (the kit's default lies near M3), since the top's long nets cross the
# die on the upper layers; with the default estimate, repair put a repeater every 25 um on them.
set signal_wire_layer M4
set port_register_ports {}
set port_register_rows 0
# The channels between each column's SRAM pairs hold the read multiplexers, the SRAM input
# registers and the egress and read-ahead entries. At 0.60 the read data of a column's first two
# banks met them at the edge of the third bank one M6 track over its capacity.
set place_density 0.55
# Signal nets longer than this run on M6 and M7, which have a third of the resistance of M2 and M3
set long_net_span 80.0
set long_net_layers M6-M7
# No fanout limit for design repair: at 24 it strung high-fanout nets into chains of buffers,
# which setup repair then had to rebuild
set max_fanout 0
set setup_margin 0

# Picture
set picture_width 2800

# Spares
# Every placed cell must lie within the reach of a cluster's centre, and within the band's reach
# in the control band above lanes 0 and 1; the grid aims a margin short of both, because a
# cluster's cells stand on rows and sites near its grid point, not on it.
set spare_reach 30.0
set spare_band {116.64 105.03 224.316 124.2}
set spare_band_reach 15.0
set spare_margin 1.0
set spare_edge_margin 0.3
