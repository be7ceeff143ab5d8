name,figure,value
rlp_bank,bench_claim_event_interval_cycles,4
rlp_bank,bench_claim_verdict_pct,100
rlp_bank,bench_cycles,12787
rlp_bank,bench_latency_max_cycles,14
rlp_bank,bench_one_macro_verdict_pct,89.4
rlp_bank,bench_sustained_verdict_pct,100
rlp_bank,bench_workload_latency_max_cycles,14
rlp_bank,cell_area_um2,4408.38
rlp_bank,core_area_um2,8210.87
rlp_bank,die_area_um2,8636.61
rlp_bank,excepted_endpoints,0
rlp_bank,exceptions,4
rlp_bank,hold_slack_ns,0.008149
rlp_bank,period_ns,0.8
rlp_bank,power_mw,36.3372
rlp_bank,setup_slack_ns,0.01582
rlp_bank,synth_cells,24275
rlp_bank,timed_endpoints,22968
rlp_bank,wire_length_um,139703
