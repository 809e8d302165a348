name,figure,value
kithara_sme,bench_ndp_latency_cycles,2790
kithara_sme,bench_ndp_period_cycles,18108
kithara_sme,cell_area_um2,9056.59
kithara_sme,core_area_um2,29099.3
kithara_sme,die_area_um2,140663
kithara_sme,excepted_endpoints,302
kithara_sme,exceptions,7
kithara_sme,hold_slack_ns,0.005043
kithara_sme,max_delays_ns,5.7407
kithara_sme,period_ns,0.7407
kithara_sme,power_mw,211.663
kithara_sme,setup_slack_ns,0.049305
kithara_sme,synth_cells,42365
kithara_sme,timed_endpoints,66304
kithara_sme,wire_length_um,730764
kithara_sme_eco1,bench_ndp_latency_cycles,2790
kithara_sme_eco1,bench_ndp_period_cycles,18108
kithara_sme_eco1,cell_area_um2,9090.47
kithara_sme_eco1,core_area_um2,29099.3
kithara_sme_eco1,die_area_um2,140663
kithara_sme_eco1,excepted_endpoints,302
kithara_sme_eco1,exceptions,7
kithara_sme_eco1,hold_slack_ns,0.00491
kithara_sme_eco1,max_delays_ns,5.7407
kithara_sme_eco1,period_ns,0.7407
kithara_sme_eco1,power_mw,211.869
kithara_sme_eco1,setup_slack_ns,0.049171
kithara_sme_eco1,synth_cells,43172
kithara_sme_eco1,timed_endpoints,66524
kithara_sme_eco1,wire_length_um,734826
ksme_chain,bench_ndp_latency_cycles,2790
ksme_chain,bench_ndp_period_cycles,18108
ksme_chain,cell_area_um2,6982.26
ksme_chain,core_area_um2,26235.8
ksme_chain,die_area_um2,26943.8
ksme_chain,excepted_endpoints,0
ksme_chain,exceptions,1
ksme_chain,hold_slack_ns,0.00509
ksme_chain,period_ns,0.7407
ksme_chain,power_mw,42.5526
ksme_chain,setup_slack_ns,0.01107
ksme_chain,synth_cells,39657
ksme_chain,timed_endpoints,44082
ksme_chain,wire_length_um,394092
