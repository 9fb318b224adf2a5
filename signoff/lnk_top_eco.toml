# Top level sign-off after the INSTANCE_BLOCK ECO

include = "signoff/lnk_top.limits.toml"
design = "designs/lnk_top_eco.json"

# The top's clock audit needs more than the default hour on this machine
patience = 3

# The patched RTL's netlist from the frozen synthesis script, and the patched routed top
[files]
synth = "build/lnk_top_eco/1_synth.v"
def = "build/lnk_top_eco/6_final.def"
gds = "build/lnk_top_eco/6_final.gds"

# Release 1.1's routed top as make rebuilds it
[frozen]
start = "build/lnk_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# _083168_ and _056200_ were the rx_addr_drop register's last two stages, which nothing reads once
# the patch's AOI21 drives its D pin. The INSTANCE_BLOCK flops are the new clock sinks, each on the
# nearest leaf of the core_clk tree.
except = ["_083168_", "_056200_",
  "u_top_regs.instance_block[0]$_SDFFE_PP0P_", "u_top_regs.instance_block[1]$_SDFFE_PP0P_",
  "u_top_regs.instance_block[2]$_SDFFE_PP0P_", "u_top_regs.instance_block[3]$_SDFFE_PP0P_",
  "u_top_regs.instance_block[4]$_SDFFE_PP0P_", "u_top_regs.instance_block[5]$_SDFFE_PP0P_",
  "u_top_regs.instance_block[6]$_SDFFE_PP0P_", "u_top_regs.instance_block[7]$_SDFFE_PP0P_"]
reason = "the ECO removes the two gates that go dead behind the new rx_addr_drop term, and adds the eight INSTANCE_BLOCK registers as new sinks of the core_clk tree"

# Targets of the ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200

[[mode]]
name = "func"
sdc = ["constraints/lnk_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lnk_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/instance_block/tb/fakeram_256x128.sv"]

[[macro]]
name = "lnk_lane"
lef = "build/lnk_lane/abstract/lnk_lane.lef"
gds = "build/lnk_lane/6_final.gds"
lib = { slow = "build/lnk_lane/abstract/lnk_lane_ss.lib", typical = "build/lnk_lane/abstract/lnk_lane_tt.lib", fast = "build/lnk_lane/abstract/lnk_lane_ff.lib" }

# The ECO's own bench runs, beside the twelve of the design's bench
[[extra_bench]]
top = "lnk_top_tb"
files = ["build/eco/instance_block/tb/lnk_top_bench_pkg.sv", "build/eco/instance_block/tb/lnk_top_partner.sv", "build/eco/instance_block/tb/lnk_top_fabric_in.sv", "build/eco/instance_block/tb/lnk_top_fabric_out.sv", "build/eco/instance_block/tb/lnk_top_ring_master.sv", "build/eco/instance_block/tb/lnk_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=block_traffic", "+test=block_edge", "+test=block_window", "+test=block_reset_core", "+test=block_reset_ring", "+test=block_readback"]

# Faults planted in the patched RTL, which the bench must catch
[[fault]]
name = "block_ignored"
build = "sed -i -e 's/(!address_ok || blocked)/!address_ok/' -e 's/(address_ok \\&\\& !blocked || !check_request)/(address_ok || !check_request)/' build/eco/instance_block/rtl/lnk_rx_check.sv"
fails = "bench"

# The core reset's effect is checked by the ECO's own run block_reset_core, which only the project's
# bench runs, since the design's bench already has its twelve runs
[[fault]]
name = "block_not_reset"
build = "sed -i 's/instance_block <= 8.d0;/instance_block <= instance_block;/' build/eco/instance_block/rtl/lnk_top_regs.sv"
command = "make -o build/eco/instance_block/patched eco-bench ECO_BENCH_RUNS=block_reset_core"
says = "block_reset_core             FAIL"

[[fault]]
name = "block_other_instance"
build = "sed -i 's/instance_block\\[check_queue\\[4:2\\]\\]/instance_block[~check_queue[4:2]]/' build/eco/instance_block/rtl/lnk_rx_check.sv"
fails = "bench"

# Port drivers, loads and the budgets that the specification leaves to the implementation
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "lane*_rx_data*"
modes = ["shift"]
input_ns = [0.08, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan and stitched after global placement"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree, transparent in shift only"

[[allow]]
what = "unread_input"
names = ["fab_rx_flit[1]", "fab_rx_flit[2]", "fab_rx_flit[8]", "fab_rx_flit[9]", "fab_rx_flit[10]", "fab_rx_flit[11]", "fab_rx_flit[12]", "fab_rx_flit[13]", "fab_rx_flit[14]", "fab_rx_flit[15]", "fab_rx_flit[16]", "fab_rx_flit[17]", "fab_rx_flit[18]", "fab_rx_flit[19]", "fab_rx_flit[20]", "fab_rx_flit[21]", "fab_rx_flit[22]", "fab_rx_flit[23]", "fab_rx_flit[24]", "fab_rx_flit[25]", "fab_rx_flit[26]", "fab_rx_flit[27]", "fab_rx_flit[28]", "fab_rx_flit[29]", "fab_rx_flit[30]", "fab_rx_flit[31]", "fab_rx_flit[32]", "fab_rx_flit[33]", "fab_rx_flit[34]", "fab_rx_flit[35]", "fab_rx_flit[36]", "fab_rx_flit[37]", "fab_rx_flit[38]", "fab_rx_flit[39]", "fab_rx_flit[40]", "fab_rx_flit[41]", "fab_rx_flit[42]", "fab_rx_flit[43]", "fab_rx_flit[44]", "fab_rx_flit[45]", "fab_rx_flit[46]", "fab_rx_flit[480]", "fab_rx_flit[481]", "fab_rx_flit[482]", "fab_rx_flit[483]", "fab_rx_flit[484]", "fab_rx_flit[485]", "fab_rx_flit[486]", "fab_rx_flit[487]", "fab_rx_flit[488]", "fab_rx_flit[489]", "fab_rx_flit[490]", "fab_rx_flit[491]", "fab_rx_flit[492]", "fab_rx_flit[493]", "fab_rx_flit[494]", "fab_rx_flit[495]", "fab_rx_flit[496]", "fab_rx_flit[497]", "fab_rx_flit[498]", "fab_rx_flit[499]", "fab_rx_flit[500]", "fab_rx_flit[501]", "fab_rx_flit[502]", "fab_rx_flit[503]", "fab_rx_flit[504]", "fab_rx_flit[505]", "fab_rx_flit[506]", "fab_rx_flit[507]", "fab_rx_flit[508]", "fab_rx_flit[509]", "fab_rx_flit[510]", "fab_rx_flit[511]"]
reason = "the link fields of a fabric flit (type bits 2:1, sequence, ack, NAK, credit return, epochs and the CRC) are filled in by the port, which reads only the fabric-owned fields"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized next to its pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.core_acknowledge"]
reason = "the ring handshake toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["node_rst_n"]
reason = "the top ring node takes the core reset into ring_clk through a reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_addr", "u_ring_node.request_data"]
reason = "the ring request is held stable from before its request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_read_data", "u_ring_node.core_served"]
reason = "the register answer is held stable from before the acknowledge toggle until the next request"
