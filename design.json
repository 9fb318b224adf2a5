{
 "top": "lnk_top",
 "files": [
  "rtl/lnk_pkg.sv",
  "rtl/lnk_async_fifo.sv",
  "rtl/lnk_clock_gate.sv",
  "rtl/lnk_clock_mux.sv",
  "rtl/lnk_crc_combine.sv",
  "rtl/lnk_crc_slice.sv",
  "rtl/lnk_credit_acct.sv",
  "rtl/lnk_fclk_gen.sv",
  "rtl/lnk_lane.sv",
  "rtl/lnk_lane_event.sv",
  "rtl/lnk_lane_regs.sv",
  "rtl/lnk_lane_reset.sv",
  "rtl/lnk_lane_rx.sv",
  "rtl/lnk_lane_tx.sv",
  "rtl/lnk_link_ctrl.sv",
  "rtl/lnk_queue_ctrl.sv",
  "rtl/lnk_queue_mem.sv",
  "rtl/lnk_replay_mem.sv",
  "rtl/lnk_reset_sync.sv",
  "rtl/lnk_ring_node.sv",
  "rtl/lnk_rx_align.sv",
  "rtl/lnk_rx_check.sv",
  "rtl/lnk_scrambler.sv",
  "rtl/lnk_sram_256x128.sv",
  "rtl/lnk_sync.sv",
  "rtl/lnk_top.sv",
  "rtl/lnk_top_regs.sv",
  "rtl/lnk_tx_link.sv",
  "rtl/lnk_tx_stage.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "lane0_rx_fclk",
   "period_ns": 0.8887,
   "target_ns": 0.8887
  },
  {
   "port": "lane1_rx_fclk",
   "period_ns": 0.8887,
   "target_ns": 0.8887
  },
  {
   "port": "lane2_rx_fclk",
   "period_ns": 0.8887,
   "target_ns": 0.8887
  },
  {
   "port": "lane3_rx_fclk",
   "period_ns": 0.8887,
   "target_ns": 0.8887
  },
  {
   "port": "lane4_rx_fclk",
   "period_ns": 0.8887,
   "target_ns": 0.8887
  },
  {
   "port": "lane5_rx_fclk",
   "period_ns": 0.8887,
   "target_ns": 0.8887
  },
  {
   "port": "lane6_rx_fclk",
   "period_ns": 0.8887,
   "target_ns": 0.8887
  },
  {
   "port": "lane7_rx_fclk",
   "period_ns": 0.8887,
   "target_ns": 0.8887
  },
  {
   "port": "lane0_tx_clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "lane1_tx_clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "lane2_tx_clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "lane3_tx_clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "lane4_tx_clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "lane5_tx_clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "lane6_tx_clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "lane7_tx_clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lnk_top_tb",
  "files": [
   "tb/lnk_top_bench_pkg.sv",
   "tb/lnk_top_partner.sv",
   "tb/lnk_top_fabric_in.sv",
   "tb/lnk_top_fabric_out.sv",
   "tb/lnk_top_ring_master.sv",
   "tb/lnk_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=ppm_plus",
   "+test=ppm_minus",
   "+test=resets",
   "+test=recovery",
   "+test=window_edges",
   "+test=instances",
   "+test=bank_meet"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/lnk_model.py",
 "macros": [
  "fakeram_256x128",
  "lnk_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/lnk_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_fabric_out_flits_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}