name,figure,value
gunwale_nmt-base,bench_cycles,5180
gunwale_nmt-base,bench_flit_rate_pct,100
gunwale_nmt-base,bench_hot_word_rate_pct,100
gunwale_nmt-base,bench_idle_end_ns,4698
gunwale_nmt-base,bench_idle_start_ns,4244
gunwale_nmt-base,bench_load_latency_cycles,9
gunwale_nmt-base,bench_request_rate_pct,100
gunwale_nmt-base,bench_two_bank_rate_pct,100
gunwale_nmt-base,bench_workload_end_ns,4198
gunwale_nmt-base,bench_workload_start_ns,240
gunwale_nmt-base,cell_area_um2,2619.63
gunwale_nmt-base,core_area_um2,65347.6
gunwale_nmt-base,die_area_um2,65347.6
gunwale_nmt-base,excepted_endpoints,494
gunwale_nmt-base,exceptions,13
gunwale_nmt-base,hold_slack_ns,0.009545
gunwale_nmt-base,max_delays_ns,0.9
gunwale_nmt-base,period_ns,0.909
gunwale_nmt-base,power_mw,87.2655
gunwale_nmt-base,setup_slack_ns,0.051
gunwale_nmt-base,synth_cells,10763
gunwale_nmt-base,timed_endpoints,17138
gunwale_nmt-base,wire_length_um,363665
gunwale_nmt-eco1-base,bench_cycles,6286
gunwale_nmt-eco1-base,bench_flit_rate_pct,100
gunwale_nmt-eco1-base,bench_hot_atomics_rate_pct,100
gunwale_nmt-eco1-base,bench_hot_word_rate_pct,100
gunwale_nmt-eco1-base,bench_idle_end_ns,5704
gunwale_nmt-eco1-base,bench_idle_start_ns,5249
gunwale_nmt-eco1-base,bench_load_latency_cycles,9
gunwale_nmt-eco1-base,bench_request_rate_pct,100
gunwale_nmt-eco1-base,bench_two_bank_rate_pct,100
gunwale_nmt-eco1-base,bench_workload_end_ns,5204
gunwale_nmt-eco1-base,bench_workload_start_ns,240
gunwale_nmt-eco1-base,cell_area_um2,2623.36
gunwale_nmt-eco1-base,core_area_um2,65347.6
gunwale_nmt-eco1-base,die_area_um2,65347.6
gunwale_nmt-eco1-base,excepted_endpoints,494
gunwale_nmt-eco1-base,exceptions,13
gunwale_nmt-eco1-base,hold_slack_ns,0.009565
gunwale_nmt-eco1-base,max_delays_ns,0.9
gunwale_nmt-eco1-base,period_ns,0.909
gunwale_nmt-eco1-base,power_mw,87.6915
gunwale_nmt-eco1-base,setup_slack_ns,0.051073
gunwale_nmt-eco1-base,synth_cells,10798
gunwale_nmt-eco1-base,timed_endpoints,17138
gunwale_nmt-eco1-base,wire_length_um,363913
gunwale_nmt-eco1-revb,bench_cycles,6286
gunwale_nmt-eco1-revb,bench_flit_rate_pct,100
gunwale_nmt-eco1-revb,bench_hot_atomics_rate_pct,100
gunwale_nmt-eco1-revb,bench_hot_word_rate_pct,100
gunwale_nmt-eco1-revb,bench_idle_end_ns,5704
gunwale_nmt-eco1-revb,bench_idle_start_ns,5249
gunwale_nmt-eco1-revb,bench_load_latency_cycles,9
gunwale_nmt-eco1-revb,bench_request_rate_pct,100
gunwale_nmt-eco1-revb,bench_two_bank_rate_pct,100
gunwale_nmt-eco1-revb,bench_workload_end_ns,5204
gunwale_nmt-eco1-revb,bench_workload_start_ns,240
gunwale_nmt-eco1-revb,cell_area_um2,2590.12
gunwale_nmt-eco1-revb,core_area_um2,64210.3
gunwale_nmt-eco1-revb,die_area_um2,64210.3
gunwale_nmt-eco1-revb,excepted_endpoints,494
gunwale_nmt-eco1-revb,exceptions,13
gunwale_nmt-eco1-revb,hold_slack_ns,0.009586
gunwale_nmt-eco1-revb,max_delays_ns,0.9
gunwale_nmt-eco1-revb,period_ns,0.909
gunwale_nmt-eco1-revb,power_mw,87.4045
gunwale_nmt-eco1-revb,setup_slack_ns,0.066865
gunwale_nmt-eco1-revb,synth_cells,10798
gunwale_nmt-eco1-revb,timed_endpoints,17138
gunwale_nmt-eco1-revb,wire_length_um,355682
gunwale_nmt-revb,bench_cycles,5180
gunwale_nmt-revb,bench_flit_rate_pct,100
gunwale_nmt-revb,bench_hot_word_rate_pct,100
gunwale_nmt-revb,bench_idle_end_ns,4698
gunwale_nmt-revb,bench_idle_start_ns,4244
gunwale_nmt-revb,bench_load_latency_cycles,9
gunwale_nmt-revb,bench_request_rate_pct,100
gunwale_nmt-revb,bench_two_bank_rate_pct,100
gunwale_nmt-revb,bench_workload_end_ns,4198
gunwale_nmt-revb,bench_workload_start_ns,240
gunwale_nmt-revb,cell_area_um2,2597.66
gunwale_nmt-revb,core_area_um2,64210.3
gunwale_nmt-revb,die_area_um2,64210.3
gunwale_nmt-revb,excepted_endpoints,494
gunwale_nmt-revb,exceptions,13
gunwale_nmt-revb,hold_slack_ns,0.009596
gunwale_nmt-revb,max_delays_ns,0.9
gunwale_nmt-revb,period_ns,0.909
gunwale_nmt-revb,power_mw,87.0565
gunwale_nmt-revb,setup_slack_ns,0.067012
gunwale_nmt-revb,synth_cells,10763
gunwale_nmt-revb,timed_endpoints,17138
gunwale_nmt-revb,wire_length_um,357019
nmt_bank,bench_bank_latency_cycles,3
nmt_bank,bench_bank_rate_pct,100
nmt_bank,cell_area_um2,3673.31
nmt_bank,core_area_um2,9109.58
nmt_bank,die_area_um2,9321.87
nmt_bank,excepted_endpoints,0
nmt_bank,exceptions,5
nmt_bank,hold_slack_ns,0.009114
nmt_bank,period_ns,0.909
nmt_bank,power_mw,18.0542
nmt_bank,setup_slack_ns,0.022504
nmt_bank,synth_cells,17479
nmt_bank,timed_endpoints,23942
nmt_bank,wire_length_um,151201
nmt_bank-eco1,bench_bank_latency_cycles,3
nmt_bank-eco1,bench_bank_rate_pct,100
nmt_bank-eco1,cell_area_um2,3693.2
nmt_bank-eco1,core_area_um2,9109.58
nmt_bank-eco1,die_area_um2,9321.87
nmt_bank-eco1,excepted_endpoints,0
nmt_bank-eco1,exceptions,5
nmt_bank-eco1,hold_slack_ns,0.009115
nmt_bank-eco1,period_ns,0.909
nmt_bank-eco1,power_mw,18.2092
nmt_bank-eco1,setup_slack_ns,0.006305
nmt_bank-eco1,synth_cells,17438
nmt_bank-eco1,timed_endpoints,23942
nmt_bank-eco1,wire_length_um,156376
nmt_msg_engine-base,bench_cycles,5180
nmt_msg_engine-base,bench_flit_rate_pct,100
nmt_msg_engine-base,bench_hot_word_rate_pct,100
nmt_msg_engine-base,bench_idle_end_ns,4698
nmt_msg_engine-base,bench_idle_start_ns,4244
nmt_msg_engine-base,bench_load_latency_cycles,9
nmt_msg_engine-base,bench_request_rate_pct,100
nmt_msg_engine-base,bench_two_bank_rate_pct,100
nmt_msg_engine-base,bench_workload_end_ns,4198
nmt_msg_engine-base,bench_workload_start_ns,240
nmt_msg_engine-base,cell_area_um2,2569.94
nmt_msg_engine-base,core_area_um2,7991.3
nmt_msg_engine-base,die_area_um2,8255.2
nmt_msg_engine-base,excepted_endpoints,8
nmt_msg_engine-base,exceptions,8
nmt_msg_engine-base,hold_slack_ns,0.008869
nmt_msg_engine-base,max_delays_ns,0.675
nmt_msg_engine-base,period_ns,0.909
nmt_msg_engine-base,power_mw,6.03398
nmt_msg_engine-base,setup_slack_ns,0.040004
nmt_msg_engine-base,synth_cells,11491
nmt_msg_engine-base,timed_endpoints,17106
nmt_msg_engine-base,wire_length_um,167061
nmt_msg_engine-revb,bench_cycles,5180
nmt_msg_engine-revb,bench_flit_rate_pct,100
nmt_msg_engine-revb,bench_hot_word_rate_pct,100
nmt_msg_engine-revb,bench_idle_end_ns,4698
nmt_msg_engine-revb,bench_idle_start_ns,4244
nmt_msg_engine-revb,bench_load_latency_cycles,9
nmt_msg_engine-revb,bench_request_rate_pct,100
nmt_msg_engine-revb,bench_two_bank_rate_pct,100
nmt_msg_engine-revb,bench_workload_end_ns,4198
nmt_msg_engine-revb,bench_workload_start_ns,240
nmt_msg_engine-revb,cell_area_um2,2579.95
nmt_msg_engine-revb,core_area_um2,7274.84
nmt_msg_engine-revb,die_area_um2,7534.94
nmt_msg_engine-revb,excepted_endpoints,8
nmt_msg_engine-revb,exceptions,8
nmt_msg_engine-revb,hold_slack_ns,0.007827
nmt_msg_engine-revb,max_delays_ns,0.675
nmt_msg_engine-revb,period_ns,0.909
nmt_msg_engine-revb,power_mw,6.22438
nmt_msg_engine-revb,setup_slack_ns,0.025191
nmt_msg_engine-revb,synth_cells,11491
nmt_msg_engine-revb,timed_endpoints,17106
nmt_msg_engine-revb,wire_length_um,144436
