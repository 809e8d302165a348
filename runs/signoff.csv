name,figure,value
kithara_sme,bench_ndp_latency_cycles,2790
kithara_sme,bench_ndp_period_cycles,18108
kithara_sme,cell_area_um2,8870.09
kithara_sme,core_area_um2,29099.3
kithara_sme,die_area_um2,140663
kithara_sme,excepted_endpoints,156
kithara_sme,exceptions,8
kithara_sme,hold_slack_ns,0.004871
kithara_sme,max_delays_ns,5.7407
kithara_sme,period_ns,0.7407
kithara_sme,power_mw,510.84
kithara_sme,setup_slack_ns,0.043831
kithara_sme,synth_cells,43508
kithara_sme,timed_endpoints,53530
kithara_sme,wire_length_um,693153
kithara_sme_eco1,bench_ndp_latency_cycles,2790
kithara_sme_eco1,bench_ndp_period_cycles,18108
kithara_sme_eco1,cell_area_um2,8901.28
kithara_sme_eco1,core_area_um2,29099.3
kithara_sme_eco1,die_area_um2,140663
kithara_sme_eco1,excepted_endpoints,156
kithara_sme_eco1,exceptions,8
kithara_sme_eco1,hold_slack_ns,0.004405
kithara_sme_eco1,max_delays_ns,5.7407
kithara_sme_eco1,period_ns,0.7407
kithara_sme_eco1,power_mw,510.964
kithara_sme_eco1,setup_slack_ns,0.043648
kithara_sme_eco1,synth_cells,43015
kithara_sme_eco1,timed_endpoints,53690
kithara_sme_eco1,wire_length_um,696127
ksme_chain,bench_ndp_latency_cycles,2790
ksme_chain,bench_ndp_period_cycles,18108
ksme_chain,cell_area_um2,7035.55
ksme_chain,core_area_um2,26235.8
ksme_chain,die_area_um2,26943.8
ksme_chain,excepted_endpoints,0
ksme_chain,exceptions,2
ksme_chain,hold_slack_ns,0.008734
ksme_chain,period_ns,0.7407
ksme_chain,power_mw,110.111
ksme_chain,setup_slack_ns,0.00705
ksme_chain,synth_cells,39285
ksme_chain,timed_endpoints,36000
ksme_chain,wire_length_um,393780
