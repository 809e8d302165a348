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
utilization,ksme_chain,placed,utilization_pct,61.1,none,INFO,7ee4e2e
utilization,ksme_chain,final,utilization_pct,62.5,62..64,PASS,7ee4e2e
utilization,kithara_sme,placed,utilization_pct,46.8,none,INFO,7ee4e2e
utilization,kithara_sme,final,utilization_pct,50.2,none,INFO,7ee4e2e
hold_buffers,ksme_chain,placed,share_pct,0.00,<7,PASS,7ee4e2e
hold_buffers,ksme_chain,placed,count,0,none,INFO,7ee4e2e
hold_buffers,ksme_chain,final,share_pct,4.01,<7,PASS,7ee4e2e
hold_buffers,kithara_sme,placed,share_pct,0.00,<7,PASS,7ee4e2e
hold_buffers,kithara_sme,placed,count,0,none,INFO,7ee4e2e
hold_buffers,kithara_sme,final,share_pct,5.67,<7,PASS,7ee4e2e
slvt,ksme_chain,placed,share_pct,11.28,<=28,PASS,7ee4e2e
slvt,ksme_chain,final,share_pct,8.64,<=28,PASS,7ee4e2e
slvt,kithara_sme,placed,share_pct,5.14,<=28,PASS,7ee4e2e
slvt,kithara_sme,final,share_pct,6.35,<=28,PASS,7ee4e2e
channels,kithara_sme,placed,lower_width_um,10.044,<=12,PASS,7ee4e2e
channels,kithara_sme,placed,upper_width_um,10.044,<=12,PASS,7ee4e2e
channels,kithara_sme,final,lower_width_um,10.044,<=12,PASS,7ee4e2e
reset_unknown,kithara_sme,rtl,unknown_outputs,0,=0,PASS,7ee4e2e
reset_unknown,kithara_sme,rtl,assertion_errors,0,=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,setup_wns_ss_func,2.6,>=0,PASS,7ee4e2e
hold_buffers,ksme_chain,final,count,3411,none,INFO,7ee4e2e
hold_buffers,kithara_sme,final,count,6199,none,INFO,7ee4e2e
channels,kithara_sme,final,upper_width_um,10.044,<=12,PASS,7ee4e2e
clock_tree,kithara_sme,final,insertion_ps_ss,422.5,<=650,PASS,7ee4e2e
clock_tree,kithara_sme,final,skew_ps_ss,46.8,<=120,PASS,7ee4e2e
clock_tree,kithara_sme,final,macro_latest_ps_ss,429.4,none,INFO,7ee4e2e
clock_tree,kithara_sme,final,tap_spread_ps_ss,0.8,<=25,PASS,7ee4e2e
clock_tree,kithara_sme,final,insertion_ps_ff,281.1,<=650,PASS,7ee4e2e
clock_tree,kithara_sme,final,skew_ps_ff,38.6,<=120,PASS,7ee4e2e
clock_tree,kithara_sme,final,macro_latest_ps_ff,275.0,none,INFO,7ee4e2e
clock_tree,kithara_sme,final,tap_spread_ps_ff,0.7,<=25,PASS,7ee4e2e
scan_shift,ksme_chain,final,chains_traced,16,=16,PASS,7ee4e2e
scan_shift,ksme_chain,final,chains_shifted,16,=16,PASS,7ee4e2e
scan_shift,ksme_chain,final,chains_as_listed,16,=16,PASS,7ee4e2e
scan_shift,ksme_chain,final,longest_chain,502,<=1000,PASS,7ee4e2e
scan_shift,kithara_sme,final,chains_traced,78,=78,PASS,7ee4e2e
scan_shift,kithara_sme,final,chains_shifted,78,=78,PASS,7ee4e2e
scan_shift,kithara_sme,final,longest_chain,949,<=1000,PASS,7ee4e2e
flat_timing,kithara_sme,final,setup_tns_ss_func,0.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hold_wns_ss_func,19.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hold_tns_ss_func,0.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hold_wns_ff_func,8.9,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hold_tns_ff_func,0.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_setup_ss_func,82.5,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ss_func,300.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ff_func,153.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_setup_ss_func,98.2,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ss_func,221.7,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ff_func,106.5,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_setup_ss_func,77.6,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ss_func,304.4,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ff_func,158.2,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_setup_ss_func,137.7,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ss_func,211.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ff_func,100.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain0_to_top_setup_ss_func,130.7,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain0_setup_ss_func,123.4,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ss_func,58.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ss_func,179.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ff_func,16.9,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ff_func,82.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain1_to_top_setup_ss_func,85.3,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain1_setup_ss_func,133.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ss_func,70.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ss_func,179.9,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ff_func,27.6,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ff_func,82.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain2_to_top_setup_ss_func,155.5,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain2_setup_ss_func,108.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ss_func,112.2,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ss_func,175.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ff_func,37.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ff_func,90.7,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain3_to_top_setup_ss_func,138.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain3_setup_ss_func,125.6,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ss_func,92.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ss_func,190.4,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ff_func,29.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ff_func,85.6,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,setup_wns_ss_shift,2431.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,setup_tns_ss_shift,0.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hold_wns_ss_shift,19.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hold_tns_ss_shift,0.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hold_wns_ff_shift,8.9,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hold_tns_ff_shift,0.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_setup_ss_shift,4341.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ss_shift,300.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ff_shift,153.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_setup_ss_shift,4357.5,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ss_shift,221.7,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ff_shift,106.5,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_setup_ss_shift,4336.9,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ss_shift,304.4,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ff_shift,158.2,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_setup_ss_shift,4397.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ss_shift,211.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ff_shift,100.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain0_to_top_setup_ss_shift,4390.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain0_setup_ss_shift,4382.7,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ss_shift,58.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ss_shift,179.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ff_shift,16.9,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ff_shift,82.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain1_to_top_setup_ss_shift,4344.6,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain1_setup_ss_shift,4392.3,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ss_shift,70.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ss_shift,179.9,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ff_shift,27.6,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ff_shift,82.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain2_to_top_setup_ss_shift,4414.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain2_setup_ss_shift,4367.4,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ss_shift,112.2,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ss_shift,175.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ff_shift,37.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ff_shift,90.7,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain3_to_top_setup_ss_shift,4397.4,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain3_setup_ss_shift,4384.9,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ss_shift,92.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ss_shift,190.4,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ff_shift,29.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ff_shift,85.6,>=0,PASS,7ee4e2e
scan_shift,kithara_sme,final,chains_as_listed,14,=14,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_peak_hops_setup_ss_func,77.6,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_peak_hops_hold_ss_func,211.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_partition_to_top_setup_ss_func,85.3,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_partition_to_top_hold_ss_func,58.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_top_to_partition_setup_ss_func,97.6,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_top_to_partition_hold_ss_func,169.4,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ss_func,71.4,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ss_func,19.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ss_func,399.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ss_func,43.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ss_func,62.5,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ss_func,52.9,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_output_setup_ss_func,15.3,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_output_hold_ss_func,89.7,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rest_setup_ss_func,2.6,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rest_hold_ss_func,25.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,classes_worst_setup_ss_func,2.6,=2.6,PASS,7ee4e2e
flat_timing,kithara_sme,final,classes_worst_hold_ss_func,19.8,=19.8,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_peak_hops_setup_ff_func,360.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_peak_hops_hold_ff_func,100.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_partition_to_top_setup_ff_func,358.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_partition_to_top_hold_ff_func,16.9,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_top_to_partition_setup_ff_func,327.7,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_top_to_partition_hold_ff_func,82.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ff_func,199.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ff_func,10.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ff_func,555.9,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ff_func,16.4,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ff_func,401.2,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ff_func,19.2,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_output_setup_ff_func,170.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_output_hold_ff_func,38.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rest_setup_ff_func,162.2,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rest_hold_ff_func,8.9,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,classes_worst_setup_ff_func,162.2,=162.2,PASS,7ee4e2e
flat_timing,kithara_sme,final,classes_worst_hold_ff_func,8.9,=8.9,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_peak_hops_setup_ss_shift,4336.9,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_peak_hops_hold_ss_shift,211.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_partition_to_top_setup_ss_shift,2461.4,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_partition_to_top_hold_ss_shift,58.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_top_to_partition_setup_ss_shift,2431.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_top_to_partition_hold_ss_shift,169.4,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ss_shift,4330.7,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ss_shift,19.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ss_shift,4658.3,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ss_shift,43.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ss_shift,4321.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ss_shift,52.9,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_output_setup_ss_shift,4274.6,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_output_hold_ss_shift,89.7,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rest_setup_ss_shift,2503.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rest_hold_ss_shift,25.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,classes_worst_setup_ss_shift,2431.0,=2431.0,PASS,7ee4e2e
flat_timing,kithara_sme,final,classes_worst_hold_ss_shift,19.8,=19.8,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_peak_hops_setup_ff_shift,4619.4,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_peak_hops_hold_ff_shift,100.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_partition_to_top_setup_ff_shift,2692.2,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_partition_to_top_hold_ff_shift,16.9,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_top_to_partition_setup_ff_shift,2661.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_top_to_partition_hold_ff_shift,82.1,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ff_shift,4458.3,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ff_shift,10.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ff_shift,4815.2,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ff_shift,16.4,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ff_shift,4660.5,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ff_shift,19.2,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_output_setup_ff_shift,4429.3,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rxbus_output_hold_ff_shift,38.0,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rest_setup_ff_shift,2737.8,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,class_rest_hold_ff_shift,8.9,>=0,PASS,7ee4e2e
flat_timing,kithara_sme,final,classes_worst_setup_ff_shift,2661.1,=2661.1,PASS,7ee4e2e
flat_timing,kithara_sme,final,classes_worst_hold_ff_shift,8.9,=8.9,PASS,7ee4e2e
