check,level,stage,figure,value,target,verdict,commit
clock_tree,kithara_sme,global_routed+chain_routed,insertion_ps_ss,496.4,<=650,PASS,522f6d6
clock_tree,kithara_sme,global_routed+chain_routed,skew_ps_ss,100.3,<=120,PASS,522f6d6
clock_tree,kithara_sme,global_routed+chain_routed,macro_latest_ps_ss,486.4,none,INFO,522f6d6
clock_tree,kithara_sme,global_routed+chain_routed,tap_spread_ps_ss,1.3,<=25,PASS,522f6d6
clock_tree,kithara_sme,global_routed+chain_routed,insertion_ps_ff,377.6,<=650,PASS,522f6d6
clock_tree,kithara_sme,global_routed+chain_routed,skew_ps_ff,115.9,<=120,PASS,522f6d6
clock_tree,kithara_sme,global_routed+chain_routed,macro_latest_ps_ff,353.0,none,INFO,522f6d6
clock_tree,kithara_sme,global_routed+chain_routed,tap_spread_ps_ff,1.2,<=25,PASS,522f6d6
scan_shift,ksme_chain,routed,chains_traced,16,=16,PASS,6f00269
scan_shift,ksme_chain,routed,chains_shifted,16,=16,PASS,6f00269
scan_shift,ksme_chain,routed,chains_as_listed,16,=16,PASS,6f00269
scan_shift,ksme_chain,routed,longest_chain,507,<=1000,PASS,6f00269
scan_shift,kithara_sme,global_routed+chain_routed,chains_traced,64,=76,FAIL,522f6d6
scan_shift,kithara_sme,global_routed+chain_routed,chains_shifted,64,=76,FAIL,522f6d6
scan_shift,kithara_sme,global_routed+chain_routed,longest_chain,507,<=1000,PASS,522f6d6
utilization,ksme_chain,routed,utilization_pct,68.5,58..70,PASS,522f6d6
utilization,kithara_sme,global_routed,utilization_pct,51.2,none,INFO,522f6d6
hold_buffers,ksme_chain,routed,share_pct,4.21,<7,PASS,522f6d6
hold_buffers,ksme_chain,routed,count,3713,none,INFO,522f6d6
hold_buffers,kithara_sme,global_routed,share_pct,5.46,<7,PASS,522f6d6
hold_buffers,kithara_sme,global_routed,count,5136,none,INFO,522f6d6
slvt,ksme_chain,routed,share_pct,9.53,<=28,PASS,522f6d6
slvt,kithara_sme,global_routed,share_pct,7.44,<=28,PASS,522f6d6
channels,kithara_sme,global_routed,lower_width_um,10.044,<=12,PASS,522f6d6
channels,kithara_sme,global_routed,upper_width_um,10.044,<=12,PASS,522f6d6
flat_timing,kithara_sme,placed,setup_wns_ss_func,-172.8,>=0,FAIL,522f6d6
flat_timing,kithara_sme,placed,setup_tns_ss_func,-3384.8,>=0,FAIL,522f6d6
flat_timing,kithara_sme,placed,hold_wns_ss_func,1.6,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hold_tns_ss_func,0.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hold_wns_ff_func,-11.7,>=0,FAIL,522f6d6
flat_timing,kithara_sme,placed,hold_tns_ff_func,-2868.0,>=0,FAIL,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain0_u_chain2_setup_ss_func,120.6,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain0_u_chain2_hold_ss_func,249.6,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain0_u_chain2_hold_ff_func,144.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain2_u_chain3_setup_ss_func,160.7,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain2_u_chain3_hold_ss_func,220.6,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain2_u_chain3_hold_ff_func,113.2,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain3_u_chain1_setup_ss_func,86.1,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain3_u_chain1_hold_ss_func,282.7,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain3_u_chain1_hold_ff_func,165.2,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain1_u_chain0_setup_ss_func,160.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain1_u_chain0_hold_ss_func,221.1,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain1_u_chain0_hold_ff_func,113.8,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain0_to_top_setup_ss_func,341.7,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain0_setup_ss_func,235.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain0_to_top_hold_ss_func,75.4,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain0_hold_ss_func,84.6,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain0_to_top_hold_ff_func,34.9,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain0_hold_ff_func,37.3,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain1_to_top_setup_ss_func,304.7,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain1_setup_ss_func,186.4,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain1_to_top_hold_ss_func,102.2,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain1_hold_ss_func,87.8,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain1_to_top_hold_ff_func,47.2,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain1_hold_ff_func,38.8,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain2_to_top_setup_ss_func,215.3,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain2_setup_ss_func,161.7,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain2_to_top_hold_ss_func,96.8,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain2_hold_ss_func,120.9,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain2_to_top_hold_ff_func,44.8,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain2_hold_ff_func,55.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain3_to_top_setup_ss_func,325.7,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain3_setup_ss_func,179.9,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain3_to_top_hold_ss_func,97.5,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain3_hold_ss_func,127.6,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain3_to_top_hold_ff_func,45.1,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain3_hold_ff_func,58.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,setup_wns_ss_shift,2381.6,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,setup_tns_ss_shift,0.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hold_wns_ss_shift,2.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hold_tns_ss_shift,0.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hold_wns_ff_shift,-11.7,>=0,FAIL,522f6d6
flat_timing,kithara_sme,placed,hold_tns_ff_shift,-2868.0,>=0,FAIL,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain0_u_chain2_setup_ss_shift,4380.2,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain0_u_chain2_hold_ss_shift,250.6,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain0_u_chain2_hold_ff_shift,144.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain2_u_chain3_setup_ss_shift,4420.4,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain2_u_chain3_hold_ss_shift,220.6,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain2_u_chain3_hold_ff_shift,113.2,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain3_u_chain1_setup_ss_shift,4345.7,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain3_u_chain1_hold_ss_shift,282.7,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain3_u_chain1_hold_ff_shift,165.2,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain1_u_chain0_setup_ss_shift,4419.6,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain1_u_chain0_hold_ss_shift,221.1,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,hop_u_chain1_u_chain0_hold_ff_shift,113.8,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain0_to_top_setup_ss_shift,4601.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain0_setup_ss_shift,4494.3,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain0_to_top_hold_ss_shift,75.4,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain0_hold_ss_shift,84.6,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain0_to_top_hold_ff_shift,34.9,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain0_hold_ff_shift,37.3,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain1_to_top_setup_ss_shift,4564.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain1_setup_ss_shift,4445.7,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain1_to_top_hold_ss_shift,102.2,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain1_hold_ss_shift,87.8,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain1_to_top_hold_ff_shift,47.2,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain1_hold_ff_shift,38.8,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain2_to_top_setup_ss_shift,4476.1,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain2_setup_ss_shift,4421.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain2_to_top_hold_ss_shift,96.8,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain2_hold_ss_shift,120.9,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain2_to_top_hold_ff_shift,44.8,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain2_hold_ff_shift,55.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain3_to_top_setup_ss_shift,4586.2,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain3_setup_ss_shift,4439.2,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain3_to_top_hold_ss_shift,97.5,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain3_hold_ss_shift,127.6,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,u_chain3_to_top_hold_ff_shift,45.1,>=0,PASS,522f6d6
flat_timing,kithara_sme,placed,top_to_u_chain3_hold_ff_shift,58.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,setup_wns_ss_func,-229.6,>=0,FAIL,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,setup_tns_ss_func,-13815.0,>=0,FAIL,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hold_wns_ss_func,-35.6,>=0,FAIL,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hold_tns_ss_func,-436.6,>=0,FAIL,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hold_wns_ff_func,-61.0,>=0,FAIL,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hold_tns_ff_func,-13414.2,>=0,FAIL,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain0_u_chain2_setup_ss_func,69.4,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain0_u_chain2_hold_ss_func,292.5,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain0_u_chain2_hold_ff_func,164.3,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain2_u_chain3_setup_ss_func,111.1,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain2_u_chain3_hold_ss_func,262.3,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain2_u_chain3_hold_ff_func,135.8,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain3_u_chain1_setup_ss_func,47.6,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain3_u_chain1_hold_ss_func,315.4,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain3_u_chain1_hold_ff_func,178.3,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain1_u_chain0_setup_ss_func,109.9,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain1_u_chain0_hold_ss_func,273.1,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain1_u_chain0_hold_ff_func,134.9,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain0_to_top_setup_ss_func,-100.2,>=0,FAIL,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain0_setup_ss_func,124.1,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain0_to_top_hold_ss_func,182.4,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain0_hold_ss_func,228.2,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain0_to_top_hold_ff_func,47.6,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain0_hold_ff_func,128.4,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain1_to_top_setup_ss_func,-131.8,>=0,FAIL,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain1_setup_ss_func,117.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain1_to_top_hold_ss_func,210.4,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain1_hold_ss_func,227.3,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain1_to_top_hold_ff_func,41.1,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain1_hold_ff_func,126.1,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain2_to_top_setup_ss_func,-17.1,>=0,FAIL,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain2_setup_ss_func,67.4,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain2_to_top_hold_ss_func,204.4,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain2_hold_ss_func,206.7,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain2_to_top_hold_ff_func,53.2,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain2_hold_ff_func,123.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain3_to_top_setup_ss_func,-24.2,>=0,FAIL,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain3_setup_ss_func,52.6,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain3_to_top_hold_ss_func,202.6,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain3_hold_ss_func,217.8,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain3_to_top_hold_ff_func,60.2,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain3_hold_ff_func,137.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,setup_wns_ss_shift,2326.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,setup_tns_ss_shift,0.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hold_wns_ss_shift,-35.6,>=0,FAIL,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hold_tns_ss_shift,-436.6,>=0,FAIL,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hold_wns_ff_shift,-61.0,>=0,FAIL,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hold_tns_ff_shift,-13414.2,>=0,FAIL,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain0_u_chain2_setup_ss_shift,4328.7,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain0_u_chain2_hold_ss_shift,292.5,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain0_u_chain2_hold_ff_shift,164.3,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain2_u_chain3_setup_ss_shift,4370.4,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain2_u_chain3_hold_ss_shift,262.3,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain2_u_chain3_hold_ff_shift,135.8,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain3_u_chain1_setup_ss_shift,4306.9,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain3_u_chain1_hold_ss_shift,315.4,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain3_u_chain1_hold_ff_shift,178.3,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain1_u_chain0_setup_ss_shift,4369.2,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain1_u_chain0_hold_ss_shift,273.1,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,hop_u_chain1_u_chain0_hold_ff_shift,134.9,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain0_to_top_setup_ss_shift,4159.1,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain0_setup_ss_shift,4383.4,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain0_to_top_hold_ss_shift,182.4,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain0_hold_ss_shift,228.2,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain0_to_top_hold_ff_shift,47.6,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain0_hold_ff_shift,128.4,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain1_to_top_setup_ss_shift,4127.5,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain1_setup_ss_shift,4376.3,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain1_to_top_hold_ss_shift,210.4,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain1_hold_ss_shift,227.3,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain1_to_top_hold_ff_shift,41.1,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain1_hold_ff_shift,126.1,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain2_to_top_setup_ss_shift,4242.2,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain2_setup_ss_shift,4326.7,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain2_to_top_hold_ss_shift,204.4,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain2_hold_ss_shift,206.7,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain2_to_top_hold_ff_shift,53.2,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain2_hold_ff_shift,123.0,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain3_to_top_setup_ss_shift,4235.1,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain3_setup_ss_shift,4311.9,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain3_to_top_hold_ss_shift,202.6,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain3_hold_ss_shift,217.8,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,u_chain3_to_top_hold_ff_shift,60.2,>=0,PASS,522f6d6
flat_timing,kithara_sme,global_routed+chain_routed,top_to_u_chain3_hold_ff_shift,137.0,>=0,PASS,522f6d6
