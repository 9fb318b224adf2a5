name,figure,value
lnk_lane,bench_cycles,7022
lnk_lane,bench_lane_rx_latency_max_ns,37.33
lnk_lane,bench_lane_rx_words_checked,6610
lnk_lane,bench_lane_tx_latency_ns,9.834
lnk_lane,bench_lane_tx_words_checked,6979
lnk_lane,cell_area_um2,2902.08
lnk_lane,core_area_um2,4642.3
lnk_lane,die_area_um2,4960.38
lnk_lane,excepted_endpoints,524
lnk_lane,exceptions,6
lnk_lane,hold_slack_ns,0.008239
lnk_lane,max_delays_ns,0.4
lnk_lane,period_ns,0.8888
lnk_lane,power_mw,7.98325
lnk_lane,setup_slack_ns,0.02925
lnk_lane,synth_cells,11289
lnk_lane,timed_endpoints,22080
lnk_lane,wire_length_um,121693
lnk_top,bench_bank_meet_most_extra_5_fast_120_idle_cycles,2
lnk_top,bench_bank_meet_most_extra_5_fast_120_out_flits_per_kcycle,999.02
lnk_top,bench_bank_meet_most_extra_6_slow_150_idle_cycles,2
lnk_top,bench_bank_meet_most_extra_6_slow_150_out_flits_per_kcycle,999.02
lnk_top,bench_bank_meet_most_extra_7_slow_200_idle_cycles,2
lnk_top,bench_bank_meet_most_extra_7_slow_200_out_flits_per_kcycle,999.02
lnk_top,bench_bank_meet_turn_extra_6_slow_200_idle_cycles,1
lnk_top,bench_bank_meet_turn_extra_6_slow_200_out_flits_per_kcycle,999.51
lnk_top,bench_bank_turn_extra_5_out_flits_per_kcycle,999.5
lnk_top,bench_bank_turn_extra_6_out_flits_per_kcycle,999.5
lnk_top,bench_blocked_fabric_in_flits_per_kcycle,1000
lnk_top,bench_cycles,10691
lnk_top,bench_fabric_in_flits_per_kcycle,1000
lnk_top,bench_fabric_out_flits_per_kcycle,999.5
lnk_top,bench_lane_reset_recovery_cycles,4057
lnk_top,bench_port_outstanding_max,256
lnk_top,bench_replay_exit_flits_outside_run,0
lnk_top,bench_replay_exit_trials,6
lnk_top,bench_turnaround_6_fabric_in_flits_per_kcycle,1000
lnk_top,bench_turnaround_8_fabric_in_flits_per_kcycle,999.5
lnk_top,bench_unblocked_out_flits_per_kcycle,749.5
lnk_top,bench_window_end_ns,6625.1
lnk_top,bench_window_start_ns,2984.6
lnk_top,cell_area_um2,11942.1
lnk_top,core_area_um2,132474
lnk_top,die_area_um2,158036
lnk_top,excepted_endpoints,296
lnk_top,exceptions,14
lnk_top,hold_slack_ns,0.012836
lnk_top,max_delays_ns,0.4
lnk_top,period_ns,0.8888
lnk_top,power_mw,220.155
lnk_top,setup_slack_ns,0.008428
lnk_top,synth_cells,51056
lnk_top,timed_endpoints,78686
lnk_top,wire_length_um,1.07321e+06
lnk_top_eco,bench_blocked_fabric_in_flits_per_kcycle,1000
lnk_top_eco,bench_cycles,10691
lnk_top_eco,bench_fabric_in_flits_per_kcycle,1000
lnk_top_eco,bench_fabric_out_flits_per_kcycle,999.5
lnk_top_eco,bench_lane_reset_recovery_cycles,4057
lnk_top_eco,bench_port_outstanding_max,256
lnk_top_eco,bench_unblocked_out_flits_per_kcycle,750
lnk_top_eco,bench_window_end_ns,6625.1
lnk_top_eco,bench_window_start_ns,2984.6
lnk_top_eco,cell_area_um2,10581.6
lnk_top_eco,core_area_um2,132474
lnk_top_eco,die_area_um2,158036
lnk_top_eco,eco_nets_rerouted,966
lnk_top_eco,excepted_endpoints,296
lnk_top_eco,exceptions,14
lnk_top_eco,hold_slack_ns,0.012217
lnk_top_eco,max_delays_ns,0.4
lnk_top_eco,period_ns,0.8888
lnk_top_eco,power_mw,218.871
lnk_top_eco,setup_slack_ns,0.026638
lnk_top_eco,synth_cells,47181
lnk_top_eco,timed_endpoints,70578
lnk_top_eco,wire_length_um,1.00268e+06
