# Kuldiga-LNK lane partition: limits from the specification

kind = "block"
kit = "asap7"

# planned size about 20,000 cells; ceiling at twice the estimate
cells = 40000

[limits]
# 3% per rail shared out: 1% in the lane, 2% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[timing]
# Gray pointer buses within 400 ps of launch; every crossing is held to it
max_delay_ns = 0.4

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "rx_fclk"
modes = ["func"]
period_ns = 0.8887
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "tx_fclk"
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

# outline at RTL freeze: 49.90 x 99.90 um, from 58% utilization at a 2:1 aspect
[[goal]]
figure = "die_area_um2"
max = 4990
