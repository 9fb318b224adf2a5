# Kuldiga-LNK top level: limits from the specification

kind = "block"
kit = "asap7"

# planned size about 17,000 cells of its own; ceiling at twice the estimate
cells = 34000

[limits]
# 3% per rail shared out: 1% in the lane, 2% in the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
# static IR drop assumes 3 mW per active SRAM
macro_mw.fakeram_256x128 = 3.0

[timing]
# Gray pointer buses within 400 ps of launch; every crossing is held to it
max_delay_ns = 0.4

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "lane*_rx_fclk"
modes = ["func"]
period_ns = 0.8887
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "lane*_tx_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "lane*_tx_fclk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# lane receive data, to rising rx_fclk at its pin
[[timing.port]]
name = "lane*_rx_data"
modes = ["func"]
input_ns = [0.08, 0.38]
against = "pin"

# lane transmit data, 350 ps setup and 60 ps hold at tx_fclk
[[timing.port]]
name = "lane*_tx_data"
modes = ["func"]
output_ns = [-0.06, 0.35]
against = "pin"

# fabric link
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]

# a flit per core cycle each way with four instances active, less one marker slot in 2048
[[goal]]
figure = "bench_fabric_out_flits_per_kcycle"
min = 999

[[goal]]
figure = "bench_fabric_in_flits_per_kcycle"
min = 999

# outline at RTL freeze: 688.6 x 229.5 um, a 3:1 rectangle whose height is the stack of the
# PHY buffer strip, the lane row, the control band, the SRAM row and the north band
[[goal]]
figure = "die_area_um2"
max = 158100
