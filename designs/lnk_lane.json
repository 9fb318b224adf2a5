{
 "top": "lnk_lane",
 "files": [
  "rtl/lnk_pkg.sv",
  "rtl/lnk_async_fifo.sv",
  "rtl/lnk_clock_gate.sv",
  "rtl/lnk_clock_mux.sv",
  "rtl/lnk_crc_slice.sv",
  "rtl/lnk_fclk_gen.sv",
  "rtl/lnk_lane.sv",
  "rtl/lnk_lane_event.sv",
  "rtl/lnk_lane_regs.sv",
  "rtl/lnk_lane_reset.sv",
  "rtl/lnk_lane_rx.sv",
  "rtl/lnk_lane_tx.sv",
  "rtl/lnk_reset_sync.sv",
  "rtl/lnk_ring_node.sv",
  "rtl/lnk_scrambler.sv",
  "rtl/lnk_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "rx_fclk",
   "period_ns": 0.8887,
   "target_ns": 0.8887
  },
  {
   "port": "tx_clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "lnk_lane_tb",
  "files": [
   "tb/lnk_lane_tb_pkg.sv",
   "tb/lnk_lane_clock.sv",
   "tb/lnk_lane_partner.sv",
   "tb/lnk_lane_ring_master.sv",
   "tb/lnk_lane_rx_reader.sv",
   "tb/lnk_lane_tx_monitor.sv",
   "tb/lnk_lane_tx_source.sv",
   "tb/lnk_lane_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=lane_basic +seed=1",
   "+test=lane_crc_lane +seed=2",
   "+test=lane_ppm_plus +seed=3",
   "+test=lane_ppm_minus +seed=4",
   "+test=lane_reset +seed=5",
   "+test=lane_ring +seed=6",
   "+test=lane_enable +seed=7",
   "+test=lane_marker_errors +seed=8",
   "+test=lane_lock_loss +seed=9",
   "+test=lane_skew +seed=10",
   "+test=lane_scan +seed=11",
   "+test=lane_late_rx_clock +seed=12 +verilator+rand+reset+2 +verilator+seed+55"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/lnk_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/lnk_lane.func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}