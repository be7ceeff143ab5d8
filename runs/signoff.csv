name,figure,value
ingham_rlp,bench_claim_event_interval_cycles,4
ingham_rlp,bench_claim_verdict_pct,100
ingham_rlp,bench_cycles,12787
ingham_rlp,bench_latency_max_cycles,14
ingham_rlp,bench_one_macro_verdict_pct,88.9
ingham_rlp,bench_sustained_verdict_pct,100
ingham_rlp,bench_workload_latency_max_cycles,14
ingham_rlp,cell_area_um2,3739.61
ingham_rlp,core_area_um2,99064.1
ingham_rlp,die_area_um2,100448
ingham_rlp,excepted_endpoints,250
ingham_rlp,exceptions,25
ingham_rlp,hold_slack_ns,0.011981
ingham_rlp,max_delays_ns,10.8
ingham_rlp,period_ns,6.4
ingham_rlp,power_mw,87.5474
ingham_rlp,setup_slack_ns,0.086865
ingham_rlp,synth_cells,17744
ingham_rlp,timed_endpoints,17774
ingham_rlp,wire_length_um,267799
rlp_bank,bench_bank_one_macro_verdict_pct,89
rlp_bank,bench_bank_other_macro_verdict_pct,99.8
rlp_bank,bench_bank_refresh_stream_verdict_rate,0.9999
rlp_bank,bench_bank_stream_verdict_pct,100
rlp_bank,bench_cycles,11912
rlp_bank,bench_workload_latency_max_cycles,9
rlp_bank,bench_workload_query_rate,0.2453
rlp_bank,bench_workload_update_rate,0.065
rlp_bank,cell_area_um2,3924.1
rlp_bank,core_area_um2,8210.87
rlp_bank,die_area_um2,8636.61
rlp_bank,excepted_endpoints,0
rlp_bank,exceptions,4
rlp_bank,hold_slack_ns,0.011498
rlp_bank,period_ns,0.8
rlp_bank,power_mw,11.5189
rlp_bank,setup_slack_ns,0.032763
rlp_bank,synth_cells,16595
rlp_bank,timed_endpoints,23189
rlp_bank,wire_length_um,117825
