check,level,stage,figure,value,target,verdict,commit
utilization,ksme_chain,placed,utilization_pct,61.1,none,INFO,2de18d8
utilization,ksme_chain,final,utilization_pct,62.5,62..64,PASS,2de18d8
utilization,kithara_sme,placed,utilization_pct,46.8,none,INFO,2de18d8
utilization,kithara_sme,final,utilization_pct,50.2,none,INFO,2de18d8
hold_buffers,ksme_chain,placed,share_pct,0.00,<7,PASS,2de18d8
hold_buffers,ksme_chain,placed,count,0,none,INFO,2de18d8
hold_buffers,ksme_chain,final,share_pct,4.01,<7,PASS,2de18d8
hold_buffers,ksme_chain,final,count,3411,none,INFO,2de18d8
hold_buffers,kithara_sme,placed,share_pct,0.00,<7,PASS,2de18d8
hold_buffers,kithara_sme,placed,count,0,none,INFO,2de18d8
hold_buffers,kithara_sme,final,share_pct,5.72,<7,PASS,2de18d8
hold_buffers,kithara_sme,final,count,6262,none,INFO,2de18d8
slvt,ksme_chain,placed,share_pct,11.28,<=28,PASS,2de18d8
slvt,ksme_chain,final,share_pct,8.64,<=28,PASS,2de18d8
slvt,kithara_sme,placed,share_pct,5.14,<=28,PASS,2de18d8
slvt,kithara_sme,final,share_pct,6.84,<=28,PASS,2de18d8
channels,kithara_sme,placed,lower_width_um,10.044,<=12,PASS,2de18d8
channels,kithara_sme,placed,upper_width_um,10.044,<=12,PASS,2de18d8
channels,kithara_sme,final,lower_width_um,10.044,<=12,PASS,2de18d8
channels,kithara_sme,final,upper_width_um,10.044,<=12,PASS,2de18d8
clock_tree,kithara_sme,final,insertion_ps_ss,423.4,<=650,PASS,2de18d8
clock_tree,kithara_sme,final,skew_ps_ss,45.2,<=120,PASS,2de18d8
clock_tree,kithara_sme,final,macro_latest_ps_ss,431.8,none,INFO,2de18d8
clock_tree,kithara_sme,final,tap_spread_ps_ss,0.8,<=25,PASS,2de18d8
clock_tree,kithara_sme,final,insertion_ps_ff,282.7,<=650,PASS,2de18d8
clock_tree,kithara_sme,final,skew_ps_ff,38.5,<=120,PASS,2de18d8
clock_tree,kithara_sme,final,macro_latest_ps_ff,276.8,none,INFO,2de18d8
clock_tree,kithara_sme,final,tap_spread_ps_ff,0.8,<=25,PASS,2de18d8
scan_shift,ksme_chain,final,chains_traced,16,=16,PASS,2de18d8
scan_shift,ksme_chain,final,chains_shifted,16,=16,PASS,2de18d8
scan_shift,ksme_chain,final,chains_as_listed,16,=16,PASS,2de18d8
scan_shift,ksme_chain,final,longest_chain,502,<=1000,PASS,2de18d8
scan_shift,kithara_sme,final,chains_traced,78,=78,PASS,2de18d8
scan_shift,kithara_sme,final,chains_shifted,78,=78,PASS,2de18d8
scan_shift,kithara_sme,final,chains_as_listed,14,=14,PASS,2de18d8
scan_shift,kithara_sme,final,longest_chain,949,<=1000,PASS,2de18d8
reset_unknown,kithara_sme,rtl,unknown_outputs,0,=0,PASS,2de18d8
reset_unknown,kithara_sme,rtl,assertion_errors,0,=0,PASS,2de18d8
flat_timing,kithara_sme,final,setup_wns_ss_func,2.6,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,setup_tns_ss_func,0.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hold_wns_ss_func,14.9,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hold_tns_ss_func,0.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hold_wns_ff_func,3.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hold_tns_ff_func,0.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_setup_ss_func,79.2,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ss_func,285.1,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ff_func,148.7,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_setup_ss_func,124.7,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ss_func,223.1,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ff_func,105.9,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_setup_ss_func,84.4,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ss_func,296.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ff_func,152.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_setup_ss_func,138.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ss_func,214.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ff_func,104.9,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain0_to_top_setup_ss_func,124.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain0_setup_ss_func,164.4,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ss_func,51.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ss_func,181.6,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ff_func,16.4,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ff_func,83.9,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain1_to_top_setup_ss_func,87.5,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain1_setup_ss_func,157.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ss_func,74.8,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ss_func,168.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ff_func,31.1,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ff_func,84.1,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain2_to_top_setup_ss_func,208.1,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain2_setup_ss_func,123.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ss_func,113.9,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ss_func,171.5,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ff_func,38.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ff_func,89.7,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain3_to_top_setup_ss_func,114.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain3_setup_ss_func,108.2,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ss_func,78.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ss_func,191.6,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ff_func,20.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ff_func,86.5,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_peak_hops_setup_ss_func,79.2,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_peak_hops_hold_ss_func,214.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_partition_to_top_setup_ss_func,87.5,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_partition_to_top_hold_ss_func,51.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_top_to_partition_setup_ss_func,105.8,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_top_to_partition_hold_ss_func,165.4,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ss_func,85.9,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ss_func,14.9,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ss_func,407.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ss_func,43.4,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ss_func,119.1,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ss_func,53.4,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_output_setup_ss_func,34.7,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_output_hold_ss_func,101.9,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rest_setup_ss_func,2.6,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rest_hold_ss_func,25.8,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,classes_worst_setup_ss_func,2.6,=2.6,PASS,2de18d8
flat_timing,kithara_sme,final,classes_worst_hold_ss_func,14.9,=14.9,PASS,2de18d8
flat_timing,kithara_sme,final,class_peak_hops_setup_ff_func,356.4,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_peak_hops_hold_ff_func,104.9,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_partition_to_top_setup_ff_func,380.8,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_partition_to_top_hold_ff_func,16.4,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_top_to_partition_setup_ff_func,339.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_top_to_partition_hold_ff_func,83.9,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ff_func,207.5,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ff_func,3.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ff_func,558.8,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ff_func,15.6,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ff_func,410.7,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ff_func,16.6,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_output_setup_ff_func,177.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_output_hold_ff_func,46.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rest_setup_ff_func,160.8,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rest_hold_ff_func,8.6,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,classes_worst_setup_ff_func,160.8,=160.8,PASS,2de18d8
flat_timing,kithara_sme,final,classes_worst_hold_ff_func,3.0,=3.0,PASS,2de18d8
flat_timing,kithara_sme,final,setup_wns_ss_shift,2439.2,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,setup_tns_ss_shift,0.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hold_wns_ss_shift,14.9,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hold_tns_ss_shift,0.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hold_wns_ff_shift,3.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hold_tns_ff_shift,0.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_setup_ss_shift,4338.5,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ss_shift,285.1,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ff_shift,148.7,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_setup_ss_shift,4384.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ss_shift,223.1,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ff_shift,105.9,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_setup_ss_shift,4343.7,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ss_shift,296.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ff_shift,152.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_setup_ss_shift,4397.6,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ss_shift,214.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ff_shift,104.9,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain0_to_top_setup_ss_shift,4383.6,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain0_setup_ss_shift,4423.7,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ss_shift,51.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ss_shift,181.6,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ff_shift,16.4,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ff_shift,83.9,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain1_to_top_setup_ss_shift,4346.8,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain1_setup_ss_shift,4416.6,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ss_shift,74.8,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ss_shift,168.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ff_shift,31.1,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ff_shift,84.1,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain2_to_top_setup_ss_shift,4467.4,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain2_setup_ss_shift,4382.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ss_shift,113.9,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ss_shift,171.5,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ff_shift,38.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ff_shift,89.7,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain3_to_top_setup_ss_shift,4373.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain3_setup_ss_shift,4367.5,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ss_shift,78.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ss_shift,191.6,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ff_shift,20.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ff_shift,86.5,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_peak_hops_setup_ss_shift,4338.5,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_peak_hops_hold_ss_shift,214.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_partition_to_top_setup_ss_shift,2475.2,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_partition_to_top_hold_ss_shift,51.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_top_to_partition_setup_ss_shift,2439.2,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_top_to_partition_hold_ss_shift,165.4,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ss_shift,4345.2,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ss_shift,14.9,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ss_shift,4666.6,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ss_shift,43.4,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ss_shift,4378.4,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ss_shift,53.4,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_output_setup_ss_shift,4294.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_output_hold_ss_shift,101.9,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rest_setup_ss_shift,2512.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rest_hold_ss_shift,25.8,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,classes_worst_setup_ss_shift,2439.2,=2439.2,PASS,2de18d8
flat_timing,kithara_sme,final,classes_worst_hold_ss_shift,14.9,=14.9,PASS,2de18d8
flat_timing,kithara_sme,final,class_peak_hops_setup_ff_shift,4615.7,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_peak_hops_hold_ff_shift,104.9,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_partition_to_top_setup_ff_shift,2714.2,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_partition_to_top_hold_ff_shift,16.4,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_top_to_partition_setup_ff_shift,2672.4,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_top_to_partition_hold_ff_shift,83.9,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ff_shift,4466.8,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ff_shift,3.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ff_shift,4818.1,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ff_shift,15.6,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ff_shift,4670.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ff_shift,16.6,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_output_setup_ff_shift,4436.6,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rxbus_output_hold_ff_shift,46.0,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rest_setup_ff_shift,2745.3,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,class_rest_hold_ff_shift,8.6,>=0,PASS,2de18d8
flat_timing,kithara_sme,final,classes_worst_setup_ff_shift,2672.4,=2672.4,PASS,2de18d8
flat_timing,kithara_sme,final,classes_worst_hold_ff_shift,3.0,=3.0,PASS,2de18d8
utilization,kithara_sme_eco1,final,utilization_pct,50.3,none,INFO,2de18d8
hold_buffers,kithara_sme_eco1,final,share_pct,5.70,<7,PASS,2de18d8
hold_buffers,kithara_sme_eco1,final,count,6262,none,INFO,2de18d8
slvt,kithara_sme_eco1,final,share_pct,6.88,<=28,PASS,2de18d8
clock_tree,kithara_sme_eco1,final,insertion_ps_ss,427.0,<=650,PASS,2de18d8
clock_tree,kithara_sme_eco1,final,skew_ps_ss,48.8,<=120,PASS,2de18d8
clock_tree,kithara_sme_eco1,final,macro_latest_ps_ss,431.8,none,INFO,2de18d8
clock_tree,kithara_sme_eco1,final,tap_spread_ps_ss,0.8,<=25,PASS,2de18d8
clock_tree,kithara_sme_eco1,final,insertion_ps_ff,282.7,<=650,PASS,2de18d8
clock_tree,kithara_sme_eco1,final,skew_ps_ff,38.4,<=120,PASS,2de18d8
clock_tree,kithara_sme_eco1,final,macro_latest_ps_ff,276.9,none,INFO,2de18d8
clock_tree,kithara_sme_eco1,final,tap_spread_ps_ff,0.8,<=25,PASS,2de18d8
scan_shift,kithara_sme_eco1,final,chains_traced,78,=78,PASS,2de18d8
scan_shift,kithara_sme_eco1,final,chains_shifted,78,=78,PASS,2de18d8
scan_shift,kithara_sme_eco1,final,chains_as_listed,14,=14,PASS,2de18d8
scan_shift,kithara_sme_eco1,final,longest_chain,989,<=1000,PASS,2de18d8
reset_unknown,kithara_sme_eco1,rtl,unknown_outputs,0,=0,PASS,2de18d8
reset_unknown,kithara_sme_eco1,rtl,assertion_errors,0,=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,setup_wns_ss_func,2.6,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,setup_tns_ss_func,0.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hold_wns_ss_func,15.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hold_tns_ss_func,0.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hold_wns_ff_func,3.1,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hold_tns_ff_func,0.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_setup_ss_func,79.2,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_hold_ss_func,285.1,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_hold_ff_func,148.7,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_setup_ss_func,124.7,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_hold_ss_func,223.1,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_hold_ff_func,105.9,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_setup_ss_func,84.4,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_hold_ss_func,296.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_hold_ff_func,152.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_setup_ss_func,138.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_hold_ss_func,214.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_hold_ff_func,104.9,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_setup_ss_func,123.1,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_setup_ss_func,164.8,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_hold_ss_func,51.8,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_hold_ss_func,181.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_hold_ff_func,16.6,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_hold_ff_func,83.8,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_setup_ss_func,86.9,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_setup_ss_func,157.7,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_hold_ss_func,76.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_hold_ss_func,167.7,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_hold_ff_func,31.9,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_hold_ff_func,84.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_setup_ss_func,210.1,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_setup_ss_func,123.6,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_hold_ss_func,114.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_hold_ss_func,171.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_hold_ff_func,38.5,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_hold_ff_func,89.4,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_setup_ss_func,113.6,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_setup_ss_func,108.5,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_hold_ss_func,78.4,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_hold_ss_func,193.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_hold_ff_func,20.5,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_hold_ff_func,87.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_peak_hops_setup_ss_func,79.2,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_peak_hops_hold_ss_func,214.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_partition_to_top_setup_ss_func,86.9,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_partition_to_top_hold_ss_func,51.8,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_top_to_partition_setup_ss_func,106.2,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_top_to_partition_hold_ss_func,165.1,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_setup_ss_func,85.9,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_hold_ss_func,15.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_setup_ss_func,407.2,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_hold_ss_func,43.5,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_setup_ss_func,119.2,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_hold_ss_func,50.8,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_output_setup_ss_func,34.8,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_output_hold_ss_func,101.9,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rest_setup_ss_func,2.6,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rest_hold_ss_func,25.8,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,classes_worst_setup_ss_func,2.6,=2.6,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,classes_worst_hold_ss_func,15.3,=15.3,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_peak_hops_setup_ff_func,356.4,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_peak_hops_hold_ff_func,104.9,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_partition_to_top_setup_ff_func,380.7,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_partition_to_top_hold_ff_func,16.6,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_top_to_partition_setup_ff_func,339.2,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_top_to_partition_hold_ff_func,83.8,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_setup_ff_func,206.9,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_hold_ff_func,3.1,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_setup_ff_func,558.7,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_hold_ff_func,15.6,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_setup_ff_func,410.7,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_hold_ff_func,16.6,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_output_setup_ff_func,177.4,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_output_hold_ff_func,46.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rest_setup_ff_func,160.8,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rest_hold_ff_func,8.6,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,classes_worst_setup_ff_func,160.8,=160.8,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,classes_worst_hold_ff_func,3.1,=3.1,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,setup_wns_ss_shift,2439.6,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,setup_tns_ss_shift,0.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hold_wns_ss_shift,15.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hold_tns_ss_shift,0.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hold_wns_ff_shift,3.1,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hold_tns_ff_shift,0.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_setup_ss_shift,4338.5,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_hold_ss_shift,285.1,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_hold_ff_shift,148.7,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_setup_ss_shift,4384.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_hold_ss_shift,223.1,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_hold_ff_shift,105.9,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_setup_ss_shift,4343.7,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_hold_ss_shift,296.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_hold_ff_shift,152.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_setup_ss_shift,4397.6,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_hold_ss_shift,214.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_hold_ff_shift,104.9,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_setup_ss_shift,4382.4,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_setup_ss_shift,4424.1,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_hold_ss_shift,51.8,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_hold_ss_shift,181.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_hold_ff_shift,16.6,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_hold_ff_shift,83.8,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_setup_ss_shift,4346.2,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_setup_ss_shift,4417.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_hold_ss_shift,76.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_hold_ss_shift,167.7,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_hold_ff_shift,31.9,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_hold_ff_shift,84.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_setup_ss_shift,4469.4,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_setup_ss_shift,4382.9,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_hold_ss_shift,114.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_hold_ss_shift,171.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_hold_ff_shift,38.5,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_hold_ff_shift,89.4,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_setup_ss_shift,4372.9,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_setup_ss_shift,4367.8,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_hold_ss_shift,78.4,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_hold_ss_shift,193.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_hold_ff_shift,20.5,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_hold_ff_shift,87.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_peak_hops_setup_ss_shift,4338.5,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_peak_hops_hold_ss_shift,214.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_partition_to_top_setup_ss_shift,2474.9,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_partition_to_top_hold_ss_shift,51.8,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_top_to_partition_setup_ss_shift,2439.6,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_top_to_partition_hold_ss_shift,165.1,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_setup_ss_shift,4345.2,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_hold_ss_shift,15.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_setup_ss_shift,4666.5,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_hold_ss_shift,43.5,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_setup_ss_shift,4378.5,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_hold_ss_shift,50.8,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_output_setup_ss_shift,4294.1,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_output_hold_ss_shift,101.9,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rest_setup_ss_shift,2511.6,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rest_hold_ss_shift,25.8,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,classes_worst_setup_ss_shift,2439.6,=2439.6,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,classes_worst_hold_ss_shift,15.3,=15.3,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_peak_hops_setup_ff_shift,4615.7,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_peak_hops_hold_ff_shift,104.9,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_partition_to_top_setup_ff_shift,2714.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_partition_to_top_hold_ff_shift,16.6,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_top_to_partition_setup_ff_shift,2672.5,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_top_to_partition_hold_ff_shift,83.8,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_setup_ff_shift,4466.2,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_hold_ff_shift,3.1,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_setup_ff_shift,4818.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_hold_ff_shift,15.6,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_setup_ff_shift,4670.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_hold_ff_shift,16.6,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_output_setup_ff_shift,4436.7,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rxbus_output_hold_ff_shift,46.0,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rest_setup_ff_shift,2745.3,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,class_rest_hold_ff_shift,8.6,>=0,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,classes_worst_setup_ff_shift,2672.5,=2672.5,PASS,2de18d8
flat_timing,kithara_sme_eco1,final,classes_worst_hold_ff_shift,3.1,=3.1,PASS,2de18d8
