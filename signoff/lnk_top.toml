# Top level sign-off

include = "signoff/lnk_top.limits.toml"
design = "design.json"

# The top's clock audit needs more than the default hour on this machine
patience = 3

[files]
synth = "build/lnk_top/1_synth.v"
def = "build/lnk_top/6_final.def"
gds = "build/lnk_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lnk_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lnk_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "lnk_lane"
lef = "build/lnk_lane/abstract/lnk_lane.lef"
gds = "build/lnk_lane/6_final.gds"
lib = { slow = "build/lnk_lane/abstract/lnk_lane_ss.lib", typical = "build/lnk_lane/abstract/lnk_lane_tt.lib", fast = "build/lnk_lane/abstract/lnk_lane_ff.lib" }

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
reason = "the ring handshake is four-phase: the request and the acknowledge are each set and later cleared, and each level passes a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["node_rst_n"]
reason = "the top ring node brings the core reset into ring_clk through a plain two-flop synchronizer and uses it only to refuse frames"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_addr", "u_ring_node.request_data"]
reason = "the request fields are written at the edge that sets the request and held until the acknowledge is cleared, so the core side reads them only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_read_data", "u_ring_node.core_served"]
reason = "the register answer is written at the edge that sets the acknowledge and held until the next request, so the ring side reads it only after the acknowledge has passed its synchronizer"

# A combined run fails on a fault that only its last scenario can see
[[fault]]
patch = "tests/cases/faults/instance_block_bit7.patch"
fails = "bench:run/test=instances"

# Faults in the drop flags, each of which run instances must catch
[[fault]]
name = "flag_never_set"
build = "sed -i -e 's/(8.d1 << addr_drop_instance)/0/' rtl/lnk_top_regs.sv"
fails = "bench:run/test=instances"

[[fault]]
name = "flag_of_wrong_instance"
build = "sed -i -e 's/(8.d1 << addr_drop_instance)/(1 << (addr_drop_instance ^ 1))/' rtl/lnk_top_regs.sv"
fails = "bench:run/test=instances"

[[fault]]
name = "clear_wins_on_same_edge"
build = "sed -i -e 's/drop_set | (drop_instances & ~drop_clear);/~(~(drop_set | drop_instances) | drop_clear);/' rtl/lnk_top_regs.sv"
fails = "bench:run/test=instances"

[[fault]]
name = "flag_kept_by_core_reset"
build = "sed -i -e 's/drop_instances <= 8.d0;/drop_instances <= drop_instances;/' rtl/lnk_top_regs.sv"
fails = "bench:run/test=instances"

# The replay read in flight sent in the first cycle out of RUN, which run recovery must catch
[[fault]]
name = "replay_sent_outside_run"
build = "sed -i -e 's/send_replay = link_run \\&\\& !marker_slot/send_replay = !marker_slot/' rtl/lnk_tx_link.sv"
fails = "bench:run/test=recovery"
