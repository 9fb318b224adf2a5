# Port timing of the top for the abstract comparison
# Units: ps and fF.

set lanes {0 1 2 3 4 5 6 7}

# Clocks, as in the functional mode
# The forwarded transmit clocks are left out, because their ports are timed as outputs of tx_clk.
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name ring_clk -period 5000.0 [get_ports ring_clk]
foreach k $lanes {
    create_clock -name lane${k}_rx_fclk -period 888.7 [get_ports lane${k}_rx_fclk]
    create_clock -name lane${k}_tx_clk -period 888.8 [get_ports lane${k}_tx_clk]
}

# Mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Derates of the functional mode, on the flat design only
if {$::derate} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
}

# Port slews and loads
# A fixed slew takes the place of the driving cell, so that both models see the same edge at the pins.
set_input_transition 20.0 [all_inputs]
set_load 2.0 [all_outputs]
