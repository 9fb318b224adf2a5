# Lane partition, functional mode
# Units: ps and fF.

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name rx_fclk -period 888.7 [get_ports rx_fclk]
create_clock -name tx_clk -period 888.8 [get_ports tx_clk]
create_clock -name ring_clk -period 5000.0 [get_ports ring_clk]

# Forwarded transmit clock, inverted so that its rising edge sits mid-eye
create_generated_clock -name tx_fclk -source [get_ports tx_clk] -divide_by 1 -invert [get_ports tx_fclk]

set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Mode
# scan_mode low selects the functional clock at every clock multiplexer
set_case_analysis 0 [get_ports scan_mode]
# scan_en low selects the data input of every scan flop and clock gate
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# PHY receive, against rx_fclk at its pin
set_input_delay -clock rx_fclk -max 380.0 [get_ports {rx_data[*]}]
set_input_delay -clock rx_fclk -min 80.0 [get_ports {rx_data[*]}]

# PHY transmit, 350 ps setup and 60 ps hold at tx_fclk
set_output_delay -clock tx_fclk -max 350.0 [get_ports {tx_data[*]}]
set_output_delay -clock tx_fclk -min -60.0 [get_ports {tx_data[*]}]

# Core side, budgets shared with the top's flops and wires
# The receive words, their tags and the CRC slices leave the lane straight from flops beside
# their pins, so the top keeps 550 ps for the wire to the lockstep read and its decision.
set core_inputs [get_ports {core_rst_n rx_take tx_word[*] tx_valid tx_marker tx_crc[*] crc_lane scan_in[*]}]
set core_outputs [get_ports {rx_word[*] rx_crc[*] rx_first rx_count[*] rx_locked tx_crc_slice[*]}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 300.0 $core_inputs
set_input_delay {*}$core_outside -min 20.0 $core_inputs
set_output_delay {*}$core_outside -max 550.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_output_delay {*}$core_outside -max 350.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2000.0 [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 2000.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Crossings
# Gray pointers, FIFO words behind them, status and reset handshakes cross
# between asynchronous clocks through synchronizers; each is bounded at
# 400 ps, so a pointer's bits arrive together within one period of the
# receiving clock, and carries no hold check.
foreach {launch capture} {
    rx_fclk core_clk
    core_clk rx_fclk
    tx_clk core_clk
    core_clk tx_clk
    ring_clk core_clk
    core_clk ring_clk
} {
    set_max_delay 400.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
