# Top level, scan shift mode
# Units: ps and fF. The top multiplexes scan_clk onto core_clk at its root and
# every lane flop follows its lane's core_clk input, so one clock drives all chains.

source /opt/signoff/sdc.tcl

set lanes {0 1 2 3 4 5 6 7}

# Clocks
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

# PHY clocks of the lanes
# The lanes' timing views model their PHY pins on the lanes' own clocks, so these
# ports get the shift period here. Inside a lane every flop shifts on scan_clk,
# which the flat timing of all eight placements checks.
foreach k $lanes {
    create_clock -name lane${k}_rx_fclk -period 10000.0 [get_ports lane${k}_rx_fclk]
    create_clock -name lane${k}_tx_clk -period 10000.0 [get_ports lane${k}_tx_clk]
    create_generated_clock -name lane${k}_tx_fclk -source [get_ports lane${k}_tx_clk] -divide_by 1 -invert [get_ports lane${k}_tx_fclk]
}

set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Mode
# scan_mode high puts every flop on the scan clock at the clock multiplexers
set_case_analysis 1 [get_ports scan_mode]
# scan_en high selects the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAMs have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# Every data port on scan_clk
set shift_outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in[*] fab_rx_valid fab_rx_flit[*] fab_tx_credit_valid fab_tx_credit_queue[*] ring_in_valid ring_in_data[*]}]
set shift_outputs [get_ports {scan_out[*] fab_link_up fab_rx_credit fab_rx_qcredit_valid fab_rx_qcredit_queue[*] fab_rx_qcredit_count[*] fab_tx_valid fab_tx_flit[*] ring_out_valid ring_out_data[*]}]
set_input_delay {*}$shift_outside -max 3000.0 $shift_inputs
set_input_delay {*}$shift_outside -min 0.0 $shift_inputs
set_output_delay {*}$shift_outside -max 3000.0 $shift_outputs
set_output_delay {*}$shift_outside -min 0.0 $shift_outputs

# PHY data of the lanes
# In shift the PHY changes its receive data only on scan_clk, from registers whose clock
# arrives with this port's, and the lanes' capture flops shift on scan_clk too. The data are
# therefore timed against the mean scan_clk arrival, and held at least 50 ps past it by the
# PHY's clock-to-output, because the lanes' capture flops sit late in the tree. The transmit
# data stay on the lanes' own clocks.
foreach k $lanes {
    set_input_delay {*}$shift_outside -max 3000.0 [get_ports "lane${k}_rx_data[*]"]
    set_input_delay {*}$shift_outside -min 50.0 [get_ports "lane${k}_rx_data[*]"]
    set_output_delay -clock lane${k}_tx_fclk -max 3000.0 [get_ports "lane${k}_tx_data[*]"]
    set_output_delay -clock lane${k}_tx_fclk -min 0.0 [get_ports "lane${k}_tx_data[*]"]
}

# Asynchronous resets
# The synchronizers are bypassed in scan mode; the pins still keep the bound.
set_max_delay 400.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Ring node crossings
# Both sides shift on scan_clk, the core side through the core_clk tree and the ring side through
# the ring_clk tree, whose arrivals differ by up to 300 ps between corners. With scan_en at 1 every
# scan flop loads its scan input (the cell's next state is SE ? SI : D), so no D pin that a
# crossing reaches is captured in shift, and these paths keep no hold requirement. Their setup
# bound and the scan paths between the trees, at SI pins and lockup latches, keep theirs.
set ring_node_core [get_cells {node_rst_n* u_ring_node.core_* u_ring_node.reg_*}]
set ring_node_ring [get_cells {u_ring_node.in_* u_ring_node.out_* u_ring_node.request* u_ring_node.ring_out_* u_ring_node.state*}]
set_false_path -hold -from $ring_node_core \
    -to [get_pins {u_ring_node.in_*/D u_ring_node.out_*/D u_ring_node.request*/D u_ring_node.ring_out_*/D u_ring_node.state*/D u_ring_node.u_ring_sync/stage1*/D}]
set_false_path -hold -from $ring_node_ring \
    -to [get_pins {u_ring_node.core_*/D u_ring_node.reg_*/D u_ring_node.u_core_sync/stage1*/D}]
