check,level,stage,figure,value,target,verdict,commit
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
