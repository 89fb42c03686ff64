name,figure,value
home_slice,bench_hit_latency_cycles,9
home_slice,bench_req_mps,800
home_slice,bench_rsp_gbps,51.2
home_slice,bench_waitorder_1_data_cycles,696
home_slice,bench_waitorder_1_misses,0
home_slice,bench_waitorder_1_retries,14
home_slice,bench_waitorder_1_silent_cycles,184
home_slice,bench_waitorder_1b_data_cycles,490
home_slice,bench_waitorder_1b_misses,0
home_slice,bench_waitorder_1b_retries,8
home_slice,bench_waitorder_1b_silent_cycles,142
home_slice,bench_waitorder_2_data_cycles,724
home_slice,bench_waitorder_2_misses,15
home_slice,bench_waitorder_2_retries,14
home_slice,bench_waitorder_2_silent_cycles,211
home_slice,cell_area_um2,14114.6
home_slice,core_area_um2,401578
home_slice,die_area_um2,407363
home_slice,excepted_endpoints,108
home_slice,exceptions,12
home_slice,hold_slack_ns,-0.00834
home_slice,max_delays_ns,11.25
home_slice,period_ns,1.25
home_slice,power_mw,562.035
home_slice,setup_slack_ns,0.017075
home_slice,synth_cells,35009
home_slice,timed_endpoints,55170
home_slice,wire_length_um,4.27636e+06
home_subbank,bench_hit_latency_cycles,9
home_subbank,bench_req_mps,800
home_subbank,bench_rsp_gbps,51.2
home_subbank,bench_waitorder_1_data_cycles,696
home_subbank,bench_waitorder_1_misses,0
home_subbank,bench_waitorder_1_retries,14
home_subbank,bench_waitorder_1_silent_cycles,184
home_subbank,bench_waitorder_1b_data_cycles,490
home_subbank,bench_waitorder_1b_misses,0
home_subbank,bench_waitorder_1b_retries,8
home_subbank,bench_waitorder_1b_silent_cycles,142
home_subbank,bench_waitorder_2_data_cycles,724
home_subbank,bench_waitorder_2_misses,15
home_subbank,bench_waitorder_2_retries,14
home_subbank,bench_waitorder_2_silent_cycles,211
home_subbank,cell_area_um2,6705.09
home_subbank,core_area_um2,35313.9
home_subbank,die_area_um2,36956.2
home_subbank,excepted_endpoints,0
home_subbank,exceptions,4
home_subbank,hold_slack_ns,0.006647
home_subbank,period_ns,1.25
home_subbank,power_mw,67.389
home_subbank,setup_slack_ns,-0.008503
home_subbank,synth_cells,29598
home_subbank,timed_endpoints,36074
home_subbank,wire_length_um,460100
