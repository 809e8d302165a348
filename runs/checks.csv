check,level,stage,figure,value,target,verdict,commit
utilization,ksme_chain,placed,utilization_pct,61.3,none,INFO,6927eb8
utilization,ksme_chain,final,utilization_pct,62.2,62..64,PASS,6927eb8
utilization,kithara_sme,placed,utilization_pct,46.9,none,INFO,6927eb8
utilization,kithara_sme,final,utilization_pct,50.8,none,INFO,6927eb8
hold_buffers,ksme_chain,placed,share_pct,0.00,<7,PASS,6927eb8
hold_buffers,ksme_chain,placed,count,0,none,INFO,6927eb8
hold_buffers,ksme_chain,final,share_pct,2.57,<7,PASS,6927eb8
hold_buffers,ksme_chain,final,count,2150,none,INFO,6927eb8
hold_buffers,kithara_sme,placed,share_pct,0.00,<7,PASS,6927eb8
hold_buffers,kithara_sme,placed,count,0,none,INFO,6927eb8
hold_buffers,kithara_sme,final,share_pct,6.71,<7,PASS,6927eb8
hold_buffers,kithara_sme,final,count,7429,none,INFO,6927eb8
slvt,ksme_chain,placed,share_pct,12.13,<=28,PASS,6927eb8
slvt,ksme_chain,final,share_pct,9.97,<=28,PASS,6927eb8
slvt,kithara_sme,placed,share_pct,5.94,<=28,PASS,6927eb8
slvt,kithara_sme,final,share_pct,9.02,<=28,PASS,6927eb8
channels,kithara_sme,placed,lower_width_um,10.044,<=12,PASS,6927eb8
channels,kithara_sme,placed,upper_width_um,10.044,<=12,PASS,6927eb8
channels,kithara_sme,final,lower_width_um,10.044,<=12,PASS,6927eb8
channels,kithara_sme,final,upper_width_um,10.044,<=12,PASS,6927eb8
clock_tree,kithara_sme,final,insertion_ps_ss,423.8,<=650,PASS,6927eb8
clock_tree,kithara_sme,final,skew_ps_ss,64.3,<=120,PASS,6927eb8
clock_tree,kithara_sme,final,macro_latest_ps_ss,417.1,none,INFO,6927eb8
clock_tree,kithara_sme,final,tap_spread_ps_ss,1.4,<=25,PASS,6927eb8
clock_tree,kithara_sme,final,insertion_ps_ff,285.8,<=650,PASS,6927eb8
clock_tree,kithara_sme,final,skew_ps_ff,55.3,<=120,PASS,6927eb8
clock_tree,kithara_sme,final,macro_latest_ps_ff,273.5,none,INFO,6927eb8
clock_tree,kithara_sme,final,tap_spread_ps_ff,1.0,<=25,PASS,6927eb8
scan_shift,ksme_chain,final,chains_traced,16,=16,PASS,6927eb8
scan_shift,ksme_chain,final,chains_shifted,16,=16,PASS,6927eb8
scan_shift,ksme_chain,final,chains_as_listed,16,=16,PASS,6927eb8
scan_shift,ksme_chain,final,longest_chain,502,<=1000,PASS,6927eb8
scan_shift,kithara_sme,final,chains_traced,78,=78,PASS,6927eb8
scan_shift,kithara_sme,final,chains_shifted,78,=78,PASS,6927eb8
scan_shift,kithara_sme,final,chains_as_listed,14,=14,PASS,6927eb8
scan_shift,kithara_sme,final,longest_chain,953,<=1000,PASS,6927eb8
reset_unknown,kithara_sme,rtl,unknown_outputs,0,=0,PASS,6927eb8
reset_unknown,kithara_sme,rtl,assertion_errors,0,=0,PASS,6927eb8
flat_timing,kithara_sme,final,setup_wns_ss_func,12.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,setup_tns_ss_func,0.0,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hold_wns_ss_func,26.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hold_tns_ss_func,0.0,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hold_wns_ff_func,6.1,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hold_tns_ff_func,0.0,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_setup_ss_func,113.5,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ss_func,301.6,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ff_func,158.2,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_setup_ss_func,127.1,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ss_func,225.8,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ff_func,110.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_setup_ss_func,91.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ss_func,302.6,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ff_func,156.5,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_setup_ss_func,148.0,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ss_func,216.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ff_func,109.8,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain0_to_top_setup_ss_func,178.6,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain0_setup_ss_func,141.5,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ss_func,62.1,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ss_func,195.3,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ff_func,18.3,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ff_func,94.8,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain1_to_top_setup_ss_func,179.5,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain1_setup_ss_func,157.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ss_func,92.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ss_func,206.4,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ff_func,39.5,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ff_func,100.3,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain2_to_top_setup_ss_func,122.4,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain2_setup_ss_func,128.6,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ss_func,38.6,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ss_func,202.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ff_func,6.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ff_func,100.3,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain3_to_top_setup_ss_func,90.2,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain3_setup_ss_func,129.2,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ss_func,52.0,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ss_func,195.5,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ff_func,9.4,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ff_func,97.3,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_peak_hops_setup_ss_func,91.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_peak_hops_hold_ss_func,216.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_partition_to_top_setup_ss_func,90.2,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_partition_to_top_hold_ss_func,38.6,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_top_to_partition_setup_ss_func,72.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_top_to_partition_hold_ss_func,164.0,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ss_func,89.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ss_func,29.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ss_func,411.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ss_func,42.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ss_func,118.6,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ss_func,50.6,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_output_setup_ss_func,59.0,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_output_hold_ss_func,102.8,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rest_setup_ss_func,12.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rest_hold_ss_func,26.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,classes_worst_setup_ss_func,12.9,=12.9,PASS,6927eb8
flat_timing,kithara_sme,final,classes_worst_hold_ss_func,26.7,=26.7,PASS,6927eb8
flat_timing,kithara_sme,final,class_peak_hops_setup_ff_func,363.4,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_peak_hops_hold_ff_func,109.8,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_partition_to_top_setup_ff_func,384.8,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_partition_to_top_hold_ff_func,6.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_top_to_partition_setup_ff_func,323.1,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_top_to_partition_hold_ff_func,90.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ff_func,214.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ff_func,16.3,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ff_func,560.0,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ff_func,15.2,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ff_func,409.0,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ff_func,16.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_output_setup_ff_func,193.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_output_hold_ff_func,37.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rest_setup_ff_func,160.6,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rest_hold_ff_func,6.1,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,classes_worst_setup_ff_func,160.6,=160.6,PASS,6927eb8
flat_timing,kithara_sme,final,classes_worst_hold_ff_func,6.1,=6.1,PASS,6927eb8
flat_timing,kithara_sme,final,setup_wns_ss_shift,1455.3,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,setup_tns_ss_shift,0.0,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hold_wns_ss_shift,26.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hold_tns_ss_shift,0.0,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hold_wns_ff_shift,6.1,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hold_tns_ff_shift,0.0,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_setup_ss_shift,4372.8,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ss_shift,301.6,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ff_shift,158.2,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_setup_ss_shift,4386.4,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ss_shift,225.8,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ff_shift,110.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_setup_ss_shift,4351.0,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ss_shift,302.6,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ff_shift,156.5,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_setup_ss_shift,4407.3,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ss_shift,216.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ff_shift,109.8,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain0_to_top_setup_ss_shift,4437.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain0_setup_ss_shift,4400.8,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ss_shift,62.1,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ss_shift,195.3,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ff_shift,18.3,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ff_shift,94.8,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain1_to_top_setup_ss_shift,4438.8,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain1_setup_ss_shift,4417.2,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ss_shift,92.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ss_shift,206.4,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ff_shift,39.5,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ff_shift,100.3,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain2_to_top_setup_ss_shift,4381.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain2_setup_ss_shift,4387.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ss_shift,38.6,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ss_shift,202.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ff_shift,6.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ff_shift,100.3,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain3_to_top_setup_ss_shift,4349.5,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain3_setup_ss_shift,4388.5,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ss_shift,52.0,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ss_shift,195.5,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ff_shift,9.4,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ff_shift,97.3,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_peak_hops_setup_ss_shift,4351.0,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_peak_hops_hold_ss_shift,216.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_partition_to_top_setup_ss_shift,2492.6,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_partition_to_top_hold_ss_shift,38.6,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_top_to_partition_setup_ss_shift,1455.3,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_top_to_partition_hold_ss_shift,164.0,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ss_shift,4349.2,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ss_shift,29.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ss_shift,4671.2,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ss_shift,42.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ss_shift,4377.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ss_shift,50.6,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_output_setup_ss_shift,4318.3,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_output_hold_ss_shift,102.8,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rest_setup_ss_shift,1516.6,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rest_hold_ss_shift,26.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,classes_worst_setup_ss_shift,1455.3,=1455.3,PASS,6927eb8
flat_timing,kithara_sme,final,classes_worst_hold_ss_shift,26.7,=26.7,PASS,6927eb8
flat_timing,kithara_sme,final,class_peak_hops_setup_ff_shift,4622.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_peak_hops_hold_ff_shift,109.8,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_partition_to_top_setup_ff_shift,2718.2,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_partition_to_top_hold_ff_shift,6.7,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_top_to_partition_setup_ff_shift,2122.2,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_top_to_partition_hold_ff_shift,90.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ff_shift,4474.2,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ff_shift,16.3,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ff_shift,4819.3,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ff_shift,15.2,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ff_shift,4668.3,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ff_shift,16.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_output_setup_ff_shift,4453.2,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rxbus_output_hold_ff_shift,37.9,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rest_setup_ff_shift,2189.4,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,class_rest_hold_ff_shift,6.1,>=0,PASS,6927eb8
flat_timing,kithara_sme,final,classes_worst_setup_ff_shift,2122.2,=2122.2,PASS,6927eb8
flat_timing,kithara_sme,final,classes_worst_hold_ff_shift,6.1,=6.1,PASS,6927eb8
utilization,kithara_sme_eco1,final,utilization_pct,50.9,none,INFO,6927eb8
hold_buffers,kithara_sme_eco1,final,share_pct,6.69,<7,PASS,6927eb8
hold_buffers,kithara_sme_eco1,final,count,7433,none,INFO,6927eb8
slvt,kithara_sme_eco1,final,share_pct,9.05,<=28,PASS,6927eb8
clock_tree,kithara_sme_eco1,final,insertion_ps_ss,426.2,<=650,PASS,6927eb8
clock_tree,kithara_sme_eco1,final,skew_ps_ss,65.6,<=120,PASS,6927eb8
clock_tree,kithara_sme_eco1,final,macro_latest_ps_ss,418.9,none,INFO,6927eb8
clock_tree,kithara_sme_eco1,final,tap_spread_ps_ss,1.5,<=25,PASS,6927eb8
clock_tree,kithara_sme_eco1,final,insertion_ps_ff,287.2,<=650,PASS,6927eb8
clock_tree,kithara_sme_eco1,final,skew_ps_ff,55.9,<=120,PASS,6927eb8
clock_tree,kithara_sme_eco1,final,macro_latest_ps_ff,274.7,none,INFO,6927eb8
clock_tree,kithara_sme_eco1,final,tap_spread_ps_ff,1.1,<=25,PASS,6927eb8
scan_shift,kithara_sme_eco1,final,chains_traced,78,=78,PASS,6927eb8
scan_shift,kithara_sme_eco1,final,chains_shifted,78,=78,PASS,6927eb8
scan_shift,kithara_sme_eco1,final,chains_as_listed,14,=14,PASS,6927eb8
scan_shift,kithara_sme_eco1,final,longest_chain,997,<=1000,PASS,6927eb8
reset_unknown,kithara_sme_eco1,rtl,unknown_outputs,0,=0,PASS,6927eb8
reset_unknown,kithara_sme_eco1,rtl,assertion_errors,0,=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,setup_wns_ss_func,5.8,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,setup_tns_ss_func,0.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hold_wns_ss_func,26.7,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hold_tns_ss_func,0.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hold_wns_ff_func,6.2,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hold_tns_ff_func,0.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_setup_ss_func,113.5,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_hold_ss_func,301.6,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_hold_ff_func,158.2,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_setup_ss_func,127.1,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_hold_ss_func,225.5,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_hold_ff_func,110.7,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_setup_ss_func,91.5,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_hold_ss_func,302.6,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_hold_ff_func,156.5,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_setup_ss_func,147.7,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_hold_ss_func,216.9,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_hold_ff_func,109.9,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_setup_ss_func,179.3,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_setup_ss_func,140.5,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_hold_ss_func,61.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_hold_ss_func,196.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_hold_ff_func,17.7,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_hold_ff_func,95.3,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_setup_ss_func,180.4,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_setup_ss_func,157.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_hold_ss_func,93.6,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_hold_ss_func,206.9,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_hold_ff_func,40.1,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_hold_ff_func,100.6,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_setup_ss_func,123.1,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_setup_ss_func,127.5,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_hold_ss_func,37.6,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_hold_ss_func,203.5,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_hold_ff_func,6.2,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_hold_ff_func,100.8,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_setup_ss_func,90.7,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_setup_ss_func,128.6,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_hold_ss_func,51.1,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_hold_ss_func,195.8,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_hold_ff_func,9.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_hold_ff_func,97.5,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_peak_hops_setup_ss_func,91.5,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_peak_hops_hold_ss_func,216.9,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_partition_to_top_setup_ss_func,90.7,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_partition_to_top_hold_ss_func,37.6,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_top_to_partition_setup_ss_func,72.3,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_top_to_partition_hold_ss_func,164.5,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_setup_ss_func,90.3,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_hold_ss_func,29.4,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_setup_ss_func,412.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_hold_ss_func,42.7,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_setup_ss_func,118.6,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_hold_ss_func,49.2,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_output_setup_ss_func,30.5,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_output_hold_ss_func,103.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rest_setup_ss_func,5.8,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rest_hold_ss_func,26.7,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,classes_worst_setup_ss_func,5.8,=5.8,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,classes_worst_hold_ss_func,26.7,=26.7,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_peak_hops_setup_ff_func,363.3,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_peak_hops_hold_ff_func,109.9,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_partition_to_top_setup_ff_func,384.9,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_partition_to_top_hold_ff_func,6.2,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_top_to_partition_setup_ff_func,322.9,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_top_to_partition_hold_ff_func,91.2,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_setup_ff_func,215.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_hold_ff_func,16.3,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_setup_ff_func,560.1,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_hold_ff_func,14.6,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_setup_ff_func,409.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_hold_ff_func,16.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_output_setup_ff_func,153.7,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_output_hold_ff_func,38.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rest_setup_ff_func,160.7,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rest_hold_ff_func,6.2,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,classes_worst_setup_ff_func,153.7,=153.7,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,classes_worst_hold_ff_func,6.2,=6.2,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,setup_wns_ss_shift,1454.7,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,setup_tns_ss_shift,0.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hold_wns_ss_shift,26.7,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hold_tns_ss_shift,0.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hold_wns_ff_shift,6.2,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hold_tns_ff_shift,0.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_setup_ss_shift,4372.8,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_hold_ss_shift,301.6,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_hold_ff_shift,158.2,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_setup_ss_shift,4386.4,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_hold_ss_shift,225.5,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_hold_ff_shift,110.7,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_setup_ss_shift,4350.8,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_hold_ss_shift,302.6,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_hold_ff_shift,156.5,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_setup_ss_shift,4407.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_hold_ss_shift,216.9,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_hold_ff_shift,109.9,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_setup_ss_shift,4438.6,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_setup_ss_shift,4399.8,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_hold_ss_shift,61.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_hold_ss_shift,196.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_hold_ff_shift,17.7,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_hold_ff_shift,95.3,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_setup_ss_shift,4439.7,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_setup_ss_shift,4416.3,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_hold_ss_shift,93.6,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_hold_ss_shift,206.9,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_hold_ff_shift,40.1,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_hold_ff_shift,100.6,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_setup_ss_shift,4382.4,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_setup_ss_shift,4386.8,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_hold_ss_shift,37.6,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_hold_ss_shift,203.5,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_hold_ff_shift,6.2,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_hold_ff_shift,100.8,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_setup_ss_shift,4350.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_setup_ss_shift,4387.9,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_hold_ss_shift,51.1,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_hold_ss_shift,195.8,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_hold_ff_shift,9.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_hold_ff_shift,97.5,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_peak_hops_setup_ss_shift,4350.8,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_peak_hops_hold_ss_shift,216.9,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_partition_to_top_setup_ss_shift,2493.1,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_partition_to_top_hold_ss_shift,37.6,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_top_to_partition_setup_ss_shift,1454.7,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_top_to_partition_hold_ss_shift,164.5,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_setup_ss_shift,4349.6,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_hold_ss_shift,29.4,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_setup_ss_shift,4671.3,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_hold_ss_shift,42.7,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_setup_ss_shift,4377.9,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_hold_ss_shift,49.2,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_output_setup_ss_shift,4289.8,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_output_hold_ss_shift,103.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rest_setup_ss_shift,1516.3,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rest_hold_ss_shift,26.7,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,classes_worst_setup_ss_shift,1454.7,=1454.7,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,classes_worst_hold_ss_shift,26.7,=26.7,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_peak_hops_setup_ff_shift,4622.6,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_peak_hops_hold_ff_shift,109.9,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_partition_to_top_setup_ff_shift,2718.3,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_partition_to_top_hold_ff_shift,6.2,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_top_to_partition_setup_ff_shift,2121.9,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_top_to_partition_hold_ff_shift,91.2,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_setup_ff_shift,4474.3,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_hold_ff_shift,16.3,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_setup_ff_shift,4819.4,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_hold_ff_shift,14.6,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_setup_ff_shift,4668.3,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_hold_ff_shift,16.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_output_setup_ff_shift,4413.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rxbus_output_hold_ff_shift,38.0,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rest_setup_ff_shift,2189.4,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,class_rest_hold_ff_shift,6.2,>=0,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,classes_worst_setup_ff_shift,2121.9,=2121.9,PASS,6927eb8
flat_timing,kithara_sme_eco1,final,classes_worst_hold_ff_shift,6.2,=6.2,PASS,6927eb8
