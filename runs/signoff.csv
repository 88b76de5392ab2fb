name,figure,value
gunwale_nmt-base,bench_cycles,6286
gunwale_nmt-base,bench_flit_rate_pct,100
gunwale_nmt-base,bench_hot_atomics_rate_pct,100
gunwale_nmt-base,bench_hot_word_rate_pct,100
gunwale_nmt-base,bench_idle_end_ns,5704
gunwale_nmt-base,bench_idle_start_ns,5249
gunwale_nmt-base,bench_load_latency_cycles,9
gunwale_nmt-base,bench_request_rate_pct,100
gunwale_nmt-base,bench_two_bank_rate_pct,100
gunwale_nmt-base,bench_workload_end_ns,5204
gunwale_nmt-base,bench_workload_start_ns,240
gunwale_nmt-base,cell_area_um2,2704.18
gunwale_nmt-base,core_area_um2,62072.3
gunwale_nmt-base,die_area_um2,62072.3
gunwale_nmt-base,excepted_endpoints,497
gunwale_nmt-base,exceptions,13
gunwale_nmt-base,hold_slack_ns,0.008793
gunwale_nmt-base,max_delays_ns,0.9
gunwale_nmt-base,period_ns,0.909
gunwale_nmt-base,power_mw,58.7135
gunwale_nmt-base,setup_slack_ns,0.011199
gunwale_nmt-base,synth_cells,10961
gunwale_nmt-base,timed_endpoints,17141
gunwale_nmt-base,wire_length_um,368292
gunwale_nmt-revb,bench_cycles,6286
gunwale_nmt-revb,bench_flit_rate_pct,100
gunwale_nmt-revb,bench_hot_atomics_rate_pct,100
gunwale_nmt-revb,bench_hot_word_rate_pct,100
gunwale_nmt-revb,bench_idle_end_ns,5704
gunwale_nmt-revb,bench_idle_start_ns,5249
gunwale_nmt-revb,bench_load_latency_cycles,9
gunwale_nmt-revb,bench_request_rate_pct,100
gunwale_nmt-revb,bench_two_bank_rate_pct,100
gunwale_nmt-revb,bench_workload_end_ns,5204
gunwale_nmt-revb,bench_workload_start_ns,240
gunwale_nmt-revb,cell_area_um2,2651.3
gunwale_nmt-revb,core_area_um2,60965.4
gunwale_nmt-revb,die_area_um2,60965.4
gunwale_nmt-revb,excepted_endpoints,497
gunwale_nmt-revb,exceptions,13
gunwale_nmt-revb,hold_slack_ns,0.009834
gunwale_nmt-revb,max_delays_ns,0.9
gunwale_nmt-revb,period_ns,0.909
gunwale_nmt-revb,power_mw,58.523
gunwale_nmt-revb,setup_slack_ns,0.056101
gunwale_nmt-revb,synth_cells,10961
gunwale_nmt-revb,timed_endpoints,17141
gunwale_nmt-revb,wire_length_um,359084
nmt_bank,bench_bank_latency_cycles,3
nmt_bank,bench_bank_rate_pct,100
nmt_bank,cell_area_um2,3353.87
nmt_bank,core_area_um2,8571.29
nmt_bank,die_area_um2,8777.16
nmt_bank,excepted_endpoints,0
nmt_bank,exceptions,5
nmt_bank,hold_slack_ns,0.008176
nmt_bank,period_ns,0.909
nmt_bank,power_mw,11.0616
nmt_bank,setup_slack_ns,0.034599
nmt_bank,synth_cells,11676
nmt_bank,timed_endpoints,23998
nmt_bank,wire_length_um,131655
nmt_msg_engine-base,bench_cycles,6286
nmt_msg_engine-base,bench_flit_rate_pct,100
nmt_msg_engine-base,bench_hot_atomics_rate_pct,100
nmt_msg_engine-base,bench_hot_word_rate_pct,100
nmt_msg_engine-base,bench_idle_end_ns,5704
nmt_msg_engine-base,bench_idle_start_ns,5249
nmt_msg_engine-base,bench_load_latency_cycles,9
nmt_msg_engine-base,bench_request_rate_pct,100
nmt_msg_engine-base,bench_two_bank_rate_pct,100
nmt_msg_engine-base,bench_workload_end_ns,5204
nmt_msg_engine-base,bench_workload_start_ns,240
nmt_msg_engine-base,cell_area_um2,2407.6
nmt_msg_engine-base,core_area_um2,7737.96
nmt_msg_engine-base,die_area_um2,7999.75
nmt_msg_engine-base,excepted_endpoints,8
nmt_msg_engine-base,exceptions,8
nmt_msg_engine-base,hold_slack_ns,0.009177
nmt_msg_engine-base,max_delays_ns,0.675
nmt_msg_engine-base,period_ns,0.909
nmt_msg_engine-base,power_mw,5.88409
nmt_msg_engine-base,setup_slack_ns,0.022122
nmt_msg_engine-base,synth_cells,11454
nmt_msg_engine-base,timed_endpoints,17102
nmt_msg_engine-base,wire_length_um,167482
nmt_msg_engine-revb,bench_cycles,6286
nmt_msg_engine-revb,bench_flit_rate_pct,100
nmt_msg_engine-revb,bench_hot_atomics_rate_pct,100
nmt_msg_engine-revb,bench_hot_word_rate_pct,100
nmt_msg_engine-revb,bench_idle_end_ns,5704
nmt_msg_engine-revb,bench_idle_start_ns,5249
nmt_msg_engine-revb,bench_load_latency_cycles,9
nmt_msg_engine-revb,bench_request_rate_pct,100
nmt_msg_engine-revb,bench_two_bank_rate_pct,100
nmt_msg_engine-revb,bench_workload_end_ns,5204
nmt_msg_engine-revb,bench_workload_start_ns,240
nmt_msg_engine-revb,cell_area_um2,2411.85
nmt_msg_engine-revb,core_area_um2,7024.53
nmt_msg_engine-revb,die_area_um2,7282.54
nmt_msg_engine-revb,excepted_endpoints,8
nmt_msg_engine-revb,exceptions,8
nmt_msg_engine-revb,hold_slack_ns,0.008667
nmt_msg_engine-revb,max_delays_ns,0.675
nmt_msg_engine-revb,period_ns,0.909
nmt_msg_engine-revb,power_mw,5.74559
nmt_msg_engine-revb,setup_slack_ns,0.039411
nmt_msg_engine-revb,synth_cells,11454
nmt_msg_engine-revb,timed_endpoints,17102
nmt_msg_engine-revb,wire_length_um,147692
