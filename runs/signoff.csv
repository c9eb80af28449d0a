name,figure,value
pomelo,bench_backward_throughput_pct,70.43
pomelo,bench_burst_insert_cycles,64
pomelo,bench_conflict_backward_throughput_pct,99.44
pomelo,bench_conflict_reissue_pct,6.6
pomelo,bench_conflict_requests_per_insert,1.071
pomelo,bench_conflict_table_load_pct,5.15
pomelo,bench_conflict_throughput_pct,99.57
pomelo,bench_conflict_tokens_per_frame,52.8
pomelo,bench_cycles,20168
pomelo,bench_hold_probe_stall_cycles,0
pomelo,bench_throughput_pct,100
pomelo,cell_area_um2,22689.7
pomelo,core_area_um2,72827.3
pomelo,die_area_um2,75187.6
pomelo,excepted_endpoints,324
pomelo,exceptions,16
pomelo,hold_slack_ns,0.008659
pomelo,max_delays_ns,2.952
pomelo,period_ns,0.952
pomelo,power_mw,308.013
pomelo,setup_slack_ns,0.023712
pomelo,synth_cells,109601
pomelo,timed_endpoints,140690
pomelo,wire_length_um,1.71532e+06
