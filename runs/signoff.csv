name,figure,value
pomelo,bench_backward_throughput_pct,99.22
pomelo,bench_burst_insert_cycles,64
pomelo,bench_conflict_backward_throughput_pct,99.51
pomelo,bench_conflict_reissue_pct,6.63
pomelo,bench_conflict_requests_per_insert,1.071
pomelo,bench_conflict_table_load_pct,5.15
pomelo,bench_conflict_throughput_pct,99.55
pomelo,bench_conflict_tokens_per_frame,52.8
pomelo,bench_cycles,18950
pomelo,bench_hold_probe_stall_cycles,0
pomelo,bench_throughput_pct,100
pomelo,cell_area_um2,23053.9
pomelo,core_area_um2,72827.3
pomelo,die_area_um2,75187.6
pomelo,excepted_endpoints,324
pomelo,exceptions,16
pomelo,hold_slack_ns,0.007028
pomelo,max_delays_ns,2.952
pomelo,period_ns,0.952
pomelo,power_mw,308.166
pomelo,setup_slack_ns,0.04152
pomelo,synth_cells,111046
pomelo,timed_endpoints,142246
pomelo,wire_length_um,1.76751e+06
