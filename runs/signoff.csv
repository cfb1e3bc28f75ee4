name,figure,value
llsc,bench_bist_cycles,41100
llsc,bench_burst_16_15_ticks_per_kcycle,1000
llsc,bench_burst_2_0_ticks_per_kcycle,1000
llsc,bench_burst_3_0_0_ticks_per_kcycle,1000
llsc,bench_control_reset_to_reply_cycles,6
llsc,bench_first_event_cycles,19
llsc,bench_full_rate_16_16_ticks_per_kcycle,1000
llsc,bench_full_rate_queue_depth_ticks_per_kcycle,1000
llsc,bench_full_rate_random_ticks_per_kcycle,1000
llsc,bench_ticks_per_kcycle,1000
llsc,bench_toggle_event_bits,64
llsc,bench_toggle_missed_bits,0
llsc,bench_toggle_move_bits,16
llsc,bench_toggle_product_bits,512
llsc,bench_toggle_readback_bits,32
llsc,bench_toggle_update_bits,384
llsc,bench_toggle_value_bits,384
llsc,bench_workload_end_ns,13972
llsc,bench_workload_start_ns,10331
llsc,cell_area_um2,4715.74
llsc,core_area_um2,168460
llsc,die_area_um2,170260
llsc,excepted_endpoints,1084
llsc,exceptions,9
llsc,hold_slack_ns,0.002967
llsc,max_delays_ns,10.889
llsc,period_ns,0.889
llsc,power_mw,300.435
llsc,setup_slack_ns,0.009274
llsc,synth_cells,22500
llsc,timed_endpoints,42987
llsc,wire_length_um,329209
llsc_part,bench_bist_cycles,41100
llsc_part,bench_burst_16_15_ticks_per_kcycle,1000
llsc_part,bench_burst_2_0_ticks_per_kcycle,1000
llsc_part,bench_burst_3_0_0_ticks_per_kcycle,1000
llsc_part,bench_control_reset_to_reply_cycles,6
llsc_part,bench_first_event_cycles,19
llsc_part,bench_full_rate_16_16_ticks_per_kcycle,1000
llsc_part,bench_full_rate_queue_depth_ticks_per_kcycle,1000
llsc_part,bench_full_rate_random_ticks_per_kcycle,1000
llsc_part,bench_ticks_per_kcycle,1000
llsc_part,bench_toggle_event_bits,64
llsc_part,bench_toggle_missed_bits,0
llsc_part,bench_toggle_move_bits,16
llsc_part,bench_toggle_product_bits,512
llsc_part,bench_toggle_readback_bits,32
llsc_part,bench_toggle_update_bits,384
llsc_part,bench_toggle_value_bits,384
llsc_part,bench_workload_end_ns,13972
llsc_part,bench_workload_start_ns,10331
llsc_part,cell_area_um2,4806.85
llsc_part,core_area_um2,18020.9
llsc_part,die_area_um2,18615.7
llsc_part,excepted_endpoints,0
llsc_part,exceptions,4
llsc_part,hold_slack_ns,0.005708
llsc_part,period_ns,0.889
llsc_part,power_mw,69.2005
llsc_part,setup_slack_ns,0.012323
llsc_part,synth_cells,30530
llsc_part,timed_endpoints,32785
llsc_part,wire_length_um,259588
