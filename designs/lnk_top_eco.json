{
 "top": "lnk_top",
 "files": [
  "build/eco/drop_flags/rtl/lnk_pkg.sv",
  "build/eco/drop_flags/rtl/lnk_async_fifo.sv",
  "build/eco/drop_flags/rtl/lnk_clock_gate.sv",
  "build/eco/drop_flags/rtl/lnk_clock_mux.sv",
  "build/eco/drop_flags/rtl/lnk_crc_combine.sv",
  "build/eco/drop_flags/rtl/lnk_crc_slice.sv",
  "build/eco/drop_flags/rtl/lnk_credit_acct.sv",
  "build/eco/drop_flags/rtl/lnk_fclk_gen.sv",
  "build/eco/drop_flags/rtl/lnk_lane.sv",
  "build/eco/drop_flags/rtl/lnk_lane_event.sv",
  "build/eco/drop_flags/rtl/lnk_lane_regs.sv",
  "build/eco/drop_flags/rtl/lnk_lane_reset.sv",
  "build/eco/drop_flags/rtl/lnk_lane_rx.sv",
  "build/eco/drop_flags/rtl/lnk_lane_tx.sv",
  "build/eco/drop_flags/rtl/lnk_link_ctrl.sv",
  "build/eco/drop_flags/rtl/lnk_queue_ctrl.sv",
  "build/eco/drop_flags/rtl/lnk_queue_mem.sv",
  "build/eco/drop_flags/rtl/lnk_replay_mem.sv",
  "build/eco/drop_flags/rtl/lnk_reset_sync.sv",
  "build/eco/drop_flags/rtl/lnk_ring_node.sv",
  "build/eco/drop_flags/rtl/lnk_rx_align.sv",
  "build/eco/drop_flags/rtl/lnk_rx_check.sv",
  "build/eco/drop_flags/rtl/lnk_scrambler.sv",
  "build/eco/drop_flags/rtl/lnk_sram_256x128.sv",
  "build/eco/drop_flags/rtl/lnk_sync.sv",
  "build/eco/drop_flags/rtl/lnk_top.sv",
  "build/eco/drop_flags/rtl/lnk_top_regs.sv",
  "build/eco/drop_flags/rtl/lnk_tx_link.sv",
  "build/eco/drop_flags/rtl/lnk_tx_stage.sv"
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
   "build/eco/drop_flags/tb/lnk_top_bench_pkg.sv",
   "build/eco/drop_flags/tb/lnk_top_partner.sv",
   "build/eco/drop_flags/tb/lnk_top_fabric_in.sv",
   "build/eco/drop_flags/tb/lnk_top_fabric_out.sv",
   "build/eco/drop_flags/tb/lnk_top_ring_master.sv",
   "build/eco/drop_flags/tb/lnk_top_tb.sv"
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
   "+test=instances"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/eco/drop_flags/model/lnk_model.py",
 "macros": [
  "fakeram_256x128",
  "lnk_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/eco.mk",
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
