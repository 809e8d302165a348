check,level,stage,figure,value,target,verdict,commit
utilization,ksme_chain,placed,utilization_pct,61.1,none,INFO,4deb6ec
utilization,ksme_chain,final,utilization_pct,62.5,62..64,PASS,4deb6ec
utilization,kithara_sme,placed,utilization_pct,48.6,none,INFO,baa49f2
utilization,kithara_sme,final,utilization_pct,52.5,none,INFO,baa49f2
hold_buffers,ksme_chain,placed,share_pct,0.00,<7,PASS,98a259b
hold_buffers,ksme_chain,placed,count,0,none,INFO,98a259b
hold_buffers,ksme_chain,final,share_pct,3.63,<7,PASS,98a259b
hold_buffers,kithara_sme,placed,share_pct,0.00,<7,PASS,98a259b
hold_buffers,kithara_sme,placed,count,0,none,INFO,98a259b
hold_buffers,kithara_sme,final,share_pct,5.90,<7,PASS,98a259b
slvt,ksme_chain,placed,share_pct,13.33,<=28,PASS,baa49f2
slvt,ksme_chain,final,share_pct,10.63,<=28,PASS,baa49f2
slvt,kithara_sme,placed,share_pct,6.06,<=28,PASS,baa49f2
slvt,kithara_sme,final,share_pct,11.36,<=28,PASS,baa49f2
channels,kithara_sme,placed,lower_width_um,10.044,<=12,PASS,baa49f2
channels,kithara_sme,placed,upper_width_um,10.044,<=12,PASS,baa49f2
channels,kithara_sme,final,lower_width_um,10.044,<=12,PASS,baa49f2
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
reset_unknown,kithara_sme,rtl,unknown_outputs,0,=0,PASS,baa49f2
reset_unknown,kithara_sme,rtl,assertion_errors,0,=0,PASS,baa49f2
flat_timing,kithara_sme,final,setup_wns_ss_func,9.9,>=0,PASS,f8bd3d9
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
hold_buffers,ksme_chain,final,count,3166,none,INFO,98a259b
hold_buffers,kithara_sme,final,count,6589,none,INFO,98a259b
channels,kithara_sme,final,upper_width_um,10.044,<=12,PASS,baa49f2
clock_tree,kithara_sme,final,insertion_ps_ss,412.4,<=650,PASS,98a259b
clock_tree,kithara_sme,final,skew_ps_ss,48.5,<=120,PASS,98a259b
clock_tree,kithara_sme,final,macro_latest_ps_ss,407.0,none,INFO,98a259b
clock_tree,kithara_sme,final,tap_spread_ps_ss,1.0,<=25,PASS,98a259b
clock_tree,kithara_sme,final,insertion_ps_ff,281.8,<=650,PASS,98a259b
clock_tree,kithara_sme,final,skew_ps_ff,50.4,<=120,PASS,98a259b
clock_tree,kithara_sme,final,macro_latest_ps_ff,262.0,none,INFO,98a259b
clock_tree,kithara_sme,final,tap_spread_ps_ff,1.1,<=25,PASS,98a259b
scan_shift,ksme_chain,final,chains_traced,16,=16,PASS,baa49f2
scan_shift,ksme_chain,final,chains_shifted,16,=16,PASS,baa49f2
scan_shift,ksme_chain,final,chains_as_listed,16,=16,PASS,baa49f2
scan_shift,ksme_chain,final,longest_chain,507,<=1000,PASS,baa49f2
scan_shift,kithara_sme,final,chains_traced,78,=78,PASS,baa49f2
scan_shift,kithara_sme,final,chains_shifted,78,=78,PASS,baa49f2
scan_shift,kithara_sme,final,longest_chain,949,<=1000,PASS,baa49f2
flat_timing,kithara_sme,final,setup_tns_ss_func,0.0,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hold_wns_ss_func,19.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hold_tns_ss_func,0.0,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hold_wns_ff_func,2.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hold_tns_ff_func,0.0,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_setup_ss_func,96.6,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ss_func,287.4,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ff_func,154.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_setup_ss_func,138.4,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ss_func,209.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ff_func,108.0,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_setup_ss_func,89.5,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ss_func,287.7,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ff_func,147.0,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_setup_ss_func,136.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ss_func,184.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ff_func,99.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain0_to_top_setup_ss_func,114.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain0_setup_ss_func,117.6,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ss_func,67.1,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ss_func,171.4,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ff_func,23.7,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ff_func,75.1,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain1_to_top_setup_ss_func,109.5,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain1_setup_ss_func,154.4,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ss_func,67.4,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ss_func,171.3,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ff_func,24.3,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ff_func,75.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain2_to_top_setup_ss_func,133.0,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain2_setup_ss_func,128.0,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ss_func,79.6,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ss_func,178.8,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ff_func,21.1,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ff_func,82.5,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain3_to_top_setup_ss_func,90.8,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain3_setup_ss_func,129.0,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ss_func,95.5,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ss_func,191.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ff_func,25.0,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ff_func,89.3,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,setup_wns_ss_shift,2432.6,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,setup_tns_ss_shift,0.0,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hold_wns_ss_shift,19.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hold_tns_ss_shift,0.0,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hold_wns_ff_shift,2.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hold_tns_ff_shift,0.0,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_setup_ss_shift,4355.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ss_shift,287.4,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ff_shift,154.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_setup_ss_shift,4397.7,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ss_shift,209.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ff_shift,108.0,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_setup_ss_shift,4348.8,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ss_shift,287.7,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ff_shift,147.0,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_setup_ss_shift,4396.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ss_shift,184.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ff_shift,99.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain0_to_top_setup_ss_shift,4373.5,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain0_setup_ss_shift,4376.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ss_shift,67.1,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ss_shift,171.4,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ff_shift,23.7,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ff_shift,75.1,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain1_to_top_setup_ss_shift,4368.8,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain1_setup_ss_shift,4413.7,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ss_shift,67.4,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ss_shift,171.3,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ff_shift,24.3,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ff_shift,75.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain2_to_top_setup_ss_shift,4392.3,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain2_setup_ss_shift,4387.3,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ss_shift,79.6,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ss_shift,178.8,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ff_shift,21.1,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ff_shift,82.5,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain3_to_top_setup_ss_shift,4350.1,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain3_setup_ss_shift,4388.3,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ss_shift,95.5,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ss_shift,191.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ff_shift,25.0,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ff_shift,89.3,>=0,PASS,f8bd3d9
scan_shift,kithara_sme,final,chains_as_listed,14,=14,PASS,baa49f2
flat_timing,kithara_sme,final,class_peak_hops_setup_ss_func,89.5,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_peak_hops_hold_ss_func,184.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_partition_to_top_setup_ss_func,90.8,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_partition_to_top_hold_ss_func,67.1,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_top_to_partition_setup_ss_func,99.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_top_to_partition_hold_ss_func,171.3,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ss_func,88.0,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ss_func,19.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ss_func,335.3,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ss_func,45.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ss_func,90.7,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ss_func,51.7,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_output_setup_ss_func,28.7,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_output_hold_ss_func,156.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rest_setup_ss_func,9.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rest_hold_ss_func,23.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,classes_worst_setup_ss_func,9.9,=9.9,PASS,f8bd3d9
flat_timing,kithara_sme,final,classes_worst_hold_ss_func,19.9,=19.9,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_peak_hops_setup_ff_func,359.4,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_peak_hops_hold_ff_func,99.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_partition_to_top_setup_ff_func,350.6,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_partition_to_top_hold_ff_func,21.1,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_top_to_partition_setup_ff_func,336.4,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_top_to_partition_hold_ff_func,75.1,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ff_func,220.6,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ff_func,2.8,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ff_func,530.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ff_func,16.8,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ff_func,409.6,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ff_func,18.1,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_output_setup_ff_func,178.5,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_output_hold_ff_func,71.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rest_setup_ff_func,161.6,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rest_hold_ff_func,2.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,classes_worst_setup_ff_func,161.6,=161.6,PASS,f8bd3d9
flat_timing,kithara_sme,final,classes_worst_hold_ff_func,2.2,=2.2,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_peak_hops_setup_ss_shift,4348.8,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_peak_hops_hold_ss_shift,184.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_partition_to_top_setup_ss_shift,2462.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_partition_to_top_hold_ss_shift,67.1,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_top_to_partition_setup_ss_shift,2432.6,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_top_to_partition_hold_ss_shift,171.3,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ss_shift,4347.3,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ss_shift,19.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ss_shift,4594.6,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ss_shift,45.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ss_shift,4350.0,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ss_shift,51.7,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_output_setup_ss_shift,4288.0,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_output_hold_ss_shift,156.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rest_setup_ss_shift,2459.3,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rest_hold_ss_shift,23.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,classes_worst_setup_ss_shift,2432.6,=2432.6,PASS,f8bd3d9
flat_timing,kithara_sme,final,classes_worst_hold_ss_shift,19.9,=19.9,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_peak_hops_setup_ff_shift,4618.7,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_peak_hops_hold_ff_shift,99.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_partition_to_top_setup_ff_shift,2684.0,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_partition_to_top_hold_ff_shift,21.1,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_top_to_partition_setup_ff_shift,2669.8,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_top_to_partition_hold_ff_shift,75.1,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ff_shift,4479.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ff_shift,2.8,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ff_shift,4789.5,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ff_shift,16.8,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ff_shift,4668.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ff_shift,18.1,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_output_setup_ff_shift,4437.8,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rxbus_output_hold_ff_shift,71.9,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rest_setup_ff_shift,2718.4,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,class_rest_hold_ff_shift,2.2,>=0,PASS,f8bd3d9
flat_timing,kithara_sme,final,classes_worst_setup_ff_shift,2669.8,=2669.8,PASS,f8bd3d9
flat_timing,kithara_sme,final,classes_worst_hold_ff_shift,2.2,=2.2,PASS,f8bd3d9
