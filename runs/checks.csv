check,level,stage,figure,value,target,verdict,commit
utilization,ksme_chain,placed,utilization_pct,61.3,none,INFO,688643a
utilization,ksme_chain,final,utilization_pct,62.2,62..64,PASS,688643a
utilization,kithara_sme,placed,utilization_pct,46.9,none,INFO,688643a
utilization,kithara_sme,final,utilization_pct,50.8,none,INFO,688643a
hold_buffers,ksme_chain,placed,share_pct,0.00,<7,PASS,688643a
hold_buffers,ksme_chain,placed,count,0,none,INFO,688643a
hold_buffers,ksme_chain,final,share_pct,2.57,<7,PASS,688643a
hold_buffers,ksme_chain,final,count,2150,none,INFO,688643a
hold_buffers,kithara_sme,placed,share_pct,0.00,<7,PASS,688643a
hold_buffers,kithara_sme,placed,count,0,none,INFO,688643a
hold_buffers,kithara_sme,final,share_pct,6.71,<7,PASS,688643a
hold_buffers,kithara_sme,final,count,7429,none,INFO,688643a
slvt,ksme_chain,placed,share_pct,12.13,<=28,PASS,688643a
slvt,ksme_chain,final,share_pct,9.97,<=28,PASS,688643a
slvt,kithara_sme,placed,share_pct,5.94,<=28,PASS,688643a
slvt,kithara_sme,final,share_pct,9.02,<=28,PASS,688643a
channels,kithara_sme,placed,lower_width_um,10.044,<=12,PASS,688643a
channels,kithara_sme,placed,upper_width_um,10.044,<=12,PASS,688643a
channels,kithara_sme,final,lower_width_um,10.044,<=12,PASS,688643a
channels,kithara_sme,final,upper_width_um,10.044,<=12,PASS,688643a
clock_tree,kithara_sme,final,insertion_ps_ss,423.8,<=650,PASS,688643a
clock_tree,kithara_sme,final,skew_ps_ss,64.3,<=120,PASS,688643a
clock_tree,kithara_sme,final,macro_latest_ps_ss,417.1,none,INFO,688643a
clock_tree,kithara_sme,final,tap_spread_ps_ss,1.4,<=25,PASS,688643a
clock_tree,kithara_sme,final,insertion_ps_ff,285.8,<=650,PASS,688643a
clock_tree,kithara_sme,final,skew_ps_ff,55.3,<=120,PASS,688643a
clock_tree,kithara_sme,final,macro_latest_ps_ff,273.5,none,INFO,688643a
clock_tree,kithara_sme,final,tap_spread_ps_ff,1.0,<=25,PASS,688643a
scan_shift,ksme_chain,final,chains_traced,16,=16,PASS,688643a
scan_shift,ksme_chain,final,chains_shifted,16,=16,PASS,688643a
scan_shift,ksme_chain,final,chains_as_listed,16,=16,PASS,688643a
scan_shift,ksme_chain,final,longest_chain,502,<=1000,PASS,688643a
scan_shift,kithara_sme,final,chains_traced,78,=78,PASS,688643a
scan_shift,kithara_sme,final,chains_shifted,78,=78,PASS,688643a
scan_shift,kithara_sme,final,chains_as_listed,14,=14,PASS,688643a
scan_shift,kithara_sme,final,longest_chain,953,<=1000,PASS,688643a
reset_unknown,kithara_sme,rtl,unknown_outputs,0,=0,PASS,688643a
reset_unknown,kithara_sme,rtl,assertion_errors,0,=0,PASS,688643a
flat_timing,kithara_sme,final,setup_wns_ss_func,12.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,setup_tns_ss_func,0.0,>=0,PASS,688643a
flat_timing,kithara_sme,final,hold_wns_ss_func,26.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,hold_tns_ss_func,0.0,>=0,PASS,688643a
flat_timing,kithara_sme,final,hold_wns_ff_func,6.1,>=0,PASS,688643a
flat_timing,kithara_sme,final,hold_tns_ff_func,0.0,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_setup_ss_func,113.5,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ss_func,301.6,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ff_func,158.2,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_setup_ss_func,127.1,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ss_func,225.8,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ff_func,110.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_setup_ss_func,91.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ss_func,302.6,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ff_func,156.5,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_setup_ss_func,148.0,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ss_func,216.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ff_func,109.8,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain0_to_top_setup_ss_func,178.6,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain0_setup_ss_func,141.5,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ss_func,62.1,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ss_func,195.3,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ff_func,18.3,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ff_func,94.8,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain1_to_top_setup_ss_func,179.5,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain1_setup_ss_func,157.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ss_func,92.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ss_func,206.4,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ff_func,39.5,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ff_func,100.3,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain2_to_top_setup_ss_func,122.4,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain2_setup_ss_func,128.6,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ss_func,38.6,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ss_func,202.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ff_func,6.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ff_func,100.3,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain3_to_top_setup_ss_func,90.2,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain3_setup_ss_func,129.2,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ss_func,52.0,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ss_func,195.5,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ff_func,9.4,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ff_func,97.3,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_peak_hops_setup_ss_func,91.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_peak_hops_hold_ss_func,216.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_partition_to_top_setup_ss_func,90.2,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_partition_to_top_hold_ss_func,38.6,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_top_to_partition_setup_ss_func,72.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_top_to_partition_hold_ss_func,164.0,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ss_func,89.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ss_func,29.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ss_func,411.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ss_func,42.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ss_func,118.6,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ss_func,50.6,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_output_setup_ss_func,59.0,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_output_hold_ss_func,102.8,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rest_setup_ss_func,12.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rest_hold_ss_func,26.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,classes_worst_setup_ss_func,12.9,=12.9,PASS,688643a
flat_timing,kithara_sme,final,classes_worst_hold_ss_func,26.7,=26.7,PASS,688643a
flat_timing,kithara_sme,final,class_peak_hops_setup_ff_func,363.4,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_peak_hops_hold_ff_func,109.8,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_partition_to_top_setup_ff_func,384.8,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_partition_to_top_hold_ff_func,6.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_top_to_partition_setup_ff_func,323.1,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_top_to_partition_hold_ff_func,90.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ff_func,214.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ff_func,16.3,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ff_func,560.0,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ff_func,15.2,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ff_func,409.0,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ff_func,16.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_output_setup_ff_func,193.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_output_hold_ff_func,37.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rest_setup_ff_func,160.6,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rest_hold_ff_func,6.1,>=0,PASS,688643a
flat_timing,kithara_sme,final,classes_worst_setup_ff_func,160.6,=160.6,PASS,688643a
flat_timing,kithara_sme,final,classes_worst_hold_ff_func,6.1,=6.1,PASS,688643a
flat_timing,kithara_sme,final,setup_wns_ss_shift,1455.3,>=0,PASS,688643a
flat_timing,kithara_sme,final,setup_tns_ss_shift,0.0,>=0,PASS,688643a
flat_timing,kithara_sme,final,hold_wns_ss_shift,26.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,hold_tns_ss_shift,0.0,>=0,PASS,688643a
flat_timing,kithara_sme,final,hold_wns_ff_shift,6.1,>=0,PASS,688643a
flat_timing,kithara_sme,final,hold_tns_ff_shift,0.0,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_setup_ss_shift,4372.8,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ss_shift,301.6,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ff_shift,158.2,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_setup_ss_shift,4386.4,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ss_shift,225.8,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ff_shift,110.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_setup_ss_shift,4351.0,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ss_shift,302.6,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ff_shift,156.5,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_setup_ss_shift,4407.3,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ss_shift,216.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ff_shift,109.8,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain0_to_top_setup_ss_shift,4437.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain0_setup_ss_shift,4400.8,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ss_shift,62.1,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ss_shift,195.3,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ff_shift,18.3,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ff_shift,94.8,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain1_to_top_setup_ss_shift,4438.8,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain1_setup_ss_shift,4417.2,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ss_shift,92.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ss_shift,206.4,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ff_shift,39.5,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ff_shift,100.3,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain2_to_top_setup_ss_shift,4381.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain2_setup_ss_shift,4387.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ss_shift,38.6,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ss_shift,202.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ff_shift,6.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ff_shift,100.3,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain3_to_top_setup_ss_shift,4349.5,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain3_setup_ss_shift,4388.5,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ss_shift,52.0,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ss_shift,195.5,>=0,PASS,688643a
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ff_shift,9.4,>=0,PASS,688643a
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ff_shift,97.3,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_peak_hops_setup_ss_shift,4351.0,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_peak_hops_hold_ss_shift,216.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_partition_to_top_setup_ss_shift,2492.6,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_partition_to_top_hold_ss_shift,38.6,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_top_to_partition_setup_ss_shift,1455.3,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_top_to_partition_hold_ss_shift,164.0,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ss_shift,4349.2,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ss_shift,29.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ss_shift,4671.2,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ss_shift,42.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ss_shift,4377.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ss_shift,50.6,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_output_setup_ss_shift,4318.3,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_output_hold_ss_shift,102.8,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rest_setup_ss_shift,1516.6,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rest_hold_ss_shift,26.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,classes_worst_setup_ss_shift,1455.3,=1455.3,PASS,688643a
flat_timing,kithara_sme,final,classes_worst_hold_ss_shift,26.7,=26.7,PASS,688643a
flat_timing,kithara_sme,final,class_peak_hops_setup_ff_shift,4622.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_peak_hops_hold_ff_shift,109.8,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_partition_to_top_setup_ff_shift,2718.2,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_partition_to_top_hold_ff_shift,6.7,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_top_to_partition_setup_ff_shift,2122.2,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_top_to_partition_hold_ff_shift,90.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ff_shift,4474.2,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ff_shift,16.3,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ff_shift,4819.3,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ff_shift,15.2,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ff_shift,4668.3,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ff_shift,16.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_output_setup_ff_shift,4453.2,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rxbus_output_hold_ff_shift,37.9,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rest_setup_ff_shift,2189.4,>=0,PASS,688643a
flat_timing,kithara_sme,final,class_rest_hold_ff_shift,6.1,>=0,PASS,688643a
flat_timing,kithara_sme,final,classes_worst_setup_ff_shift,2122.2,=2122.2,PASS,688643a
flat_timing,kithara_sme,final,classes_worst_hold_ff_shift,6.1,=6.1,PASS,688643a
utilization,kithara_sme_eco1,final,utilization_pct,50.9,none,INFO,688643a
hold_buffers,kithara_sme_eco1,final,share_pct,6.69,<7,PASS,688643a
hold_buffers,kithara_sme_eco1,final,count,7432,none,INFO,688643a
slvt,kithara_sme_eco1,final,share_pct,9.05,<=28,PASS,688643a
clock_tree,kithara_sme_eco1,final,insertion_ps_ss,429.8,<=650,PASS,688643a
clock_tree,kithara_sme_eco1,final,skew_ps_ss,69.1,<=120,PASS,688643a
clock_tree,kithara_sme_eco1,final,macro_latest_ps_ss,419.3,none,INFO,688643a
clock_tree,kithara_sme_eco1,final,tap_spread_ps_ss,1.6,<=25,PASS,688643a
clock_tree,kithara_sme_eco1,final,insertion_ps_ff,287.1,<=650,PASS,688643a
clock_tree,kithara_sme_eco1,final,skew_ps_ff,55.7,<=120,PASS,688643a
clock_tree,kithara_sme_eco1,final,macro_latest_ps_ff,275.1,none,INFO,688643a
clock_tree,kithara_sme_eco1,final,tap_spread_ps_ff,1.2,<=25,PASS,688643a
scan_shift,kithara_sme_eco1,final,chains_traced,78,=78,PASS,688643a
scan_shift,kithara_sme_eco1,final,chains_shifted,78,=78,PASS,688643a
scan_shift,kithara_sme_eco1,final,chains_as_listed,14,=14,PASS,688643a
scan_shift,kithara_sme_eco1,final,longest_chain,997,<=1000,PASS,688643a
reset_unknown,kithara_sme_eco1,rtl,unknown_outputs,0,=0,PASS,688643a
reset_unknown,kithara_sme_eco1,rtl,assertion_errors,0,=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,setup_wns_ss_func,12.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,setup_tns_ss_func,0.0,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hold_wns_ss_func,23.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hold_tns_ss_func,0.0,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hold_wns_ff_func,4.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hold_tns_ff_func,0.0,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_setup_ss_func,113.5,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_hold_ss_func,301.6,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_hold_ff_func,158.2,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_setup_ss_func,127.1,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_hold_ss_func,225.5,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_hold_ff_func,110.7,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_setup_ss_func,91.5,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_hold_ss_func,302.6,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_hold_ff_func,156.5,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_setup_ss_func,147.7,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_hold_ss_func,217.0,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_hold_ff_func,109.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_setup_ss_func,179.2,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_setup_ss_func,140.6,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_hold_ss_func,61.1,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_hold_ss_func,195.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_hold_ff_func,17.8,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_hold_ff_func,95.3,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_setup_ss_func,180.5,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_setup_ss_func,157.1,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_hold_ss_func,93.7,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_hold_ss_func,206.8,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_hold_ff_func,40.2,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_hold_ff_func,100.6,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_setup_ss_func,123.0,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_setup_ss_func,127.5,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_hold_ss_func,37.7,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_hold_ss_func,203.5,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_hold_ff_func,6.2,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_hold_ff_func,100.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_setup_ss_func,90.6,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_setup_ss_func,128.4,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_hold_ss_func,51.2,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_hold_ss_func,196.0,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_hold_ff_func,9.1,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_hold_ff_func,97.6,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_peak_hops_setup_ss_func,91.5,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_peak_hops_hold_ss_func,217.0,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_partition_to_top_setup_ss_func,90.6,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_partition_to_top_hold_ss_func,37.7,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_top_to_partition_setup_ss_func,72.1,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_top_to_partition_hold_ss_func,164.7,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_setup_ss_func,89.6,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_hold_ss_func,28.8,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_setup_ss_func,411.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_hold_ss_func,39.8,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_setup_ss_func,118.6,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_hold_ss_func,43.8,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_output_setup_ss_func,38.5,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_output_hold_ss_func,102.7,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rest_setup_ss_func,12.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rest_hold_ss_func,23.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,classes_worst_setup_ss_func,12.9,=12.9,PASS,688643a
flat_timing,kithara_sme_eco1,final,classes_worst_hold_ss_func,23.9,=23.9,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_peak_hops_setup_ff_func,363.3,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_peak_hops_hold_ff_func,109.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_partition_to_top_setup_ff_func,385.0,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_partition_to_top_hold_ff_func,6.2,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_top_to_partition_setup_ff_func,322.7,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_top_to_partition_hold_ff_func,91.3,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_setup_ff_func,214.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_hold_ff_func,16.2,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_setup_ff_func,559.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_hold_ff_func,9.2,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_setup_ff_func,409.0,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_hold_ff_func,10.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_output_setup_ff_func,177.4,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_output_hold_ff_func,37.8,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rest_setup_ff_func,160.6,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rest_hold_ff_func,4.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,classes_worst_setup_ff_func,160.6,=160.6,PASS,688643a
flat_timing,kithara_sme_eco1,final,classes_worst_hold_ff_func,4.9,=4.9,PASS,688643a
flat_timing,kithara_sme_eco1,final,setup_wns_ss_shift,1454.5,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,setup_tns_ss_shift,0.0,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hold_wns_ss_shift,23.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hold_tns_ss_shift,0.0,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hold_wns_ff_shift,4.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hold_tns_ff_shift,0.0,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_setup_ss_shift,4372.8,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_hold_ss_shift,301.6,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_hold_ff_shift,158.2,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_setup_ss_shift,4386.4,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_hold_ss_shift,225.5,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_hold_ff_shift,110.7,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_setup_ss_shift,4350.8,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_hold_ss_shift,302.6,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_hold_ff_shift,156.5,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_setup_ss_shift,4407.0,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_hold_ss_shift,217.0,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_hold_ff_shift,109.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_setup_ss_shift,4438.5,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_setup_ss_shift,4399.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_hold_ss_shift,61.1,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_hold_ss_shift,195.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_hold_ff_shift,17.8,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_hold_ff_shift,95.3,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_setup_ss_shift,4439.8,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_setup_ss_shift,4416.4,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_hold_ss_shift,93.7,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_hold_ss_shift,206.8,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_hold_ff_shift,40.2,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_hold_ff_shift,100.6,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_setup_ss_shift,4382.3,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_setup_ss_shift,4386.8,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_hold_ss_shift,37.7,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_hold_ss_shift,203.5,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_hold_ff_shift,6.2,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_hold_ff_shift,100.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_setup_ss_shift,4349.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_setup_ss_shift,4387.7,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_hold_ss_shift,51.2,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_hold_ss_shift,196.0,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_hold_ff_shift,9.1,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_hold_ff_shift,97.6,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_peak_hops_setup_ss_shift,4350.8,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_peak_hops_hold_ss_shift,217.0,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_partition_to_top_setup_ss_shift,2493.3,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_partition_to_top_hold_ss_shift,37.7,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_top_to_partition_setup_ss_shift,1454.5,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_top_to_partition_hold_ss_shift,164.7,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_setup_ss_shift,4348.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_hold_ss_shift,28.8,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_setup_ss_shift,4671.2,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_hold_ss_shift,39.8,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_setup_ss_shift,4377.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_hold_ss_shift,43.8,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_output_setup_ss_shift,4297.8,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_output_hold_ss_shift,102.7,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rest_setup_ss_shift,1516.3,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rest_hold_ss_shift,23.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,classes_worst_setup_ss_shift,1454.5,=1454.5,PASS,688643a
flat_timing,kithara_sme_eco1,final,classes_worst_hold_ss_shift,23.9,=23.9,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_peak_hops_setup_ff_shift,4622.6,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_peak_hops_hold_ff_shift,109.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_partition_to_top_setup_ff_shift,2718.4,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_partition_to_top_hold_ff_shift,6.2,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_top_to_partition_setup_ff_shift,2121.8,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_top_to_partition_hold_ff_shift,91.3,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_setup_ff_shift,4474.2,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_hold_ff_shift,16.2,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_setup_ff_shift,4819.2,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_hold_ff_shift,9.2,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_setup_ff_shift,4668.3,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_hold_ff_shift,10.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_output_setup_ff_shift,4436.7,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rxbus_output_hold_ff_shift,37.8,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rest_setup_ff_shift,2189.3,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,class_rest_hold_ff_shift,4.9,>=0,PASS,688643a
flat_timing,kithara_sme_eco1,final,classes_worst_setup_ff_shift,2121.8,=2121.8,PASS,688643a
flat_timing,kithara_sme_eco1,final,classes_worst_hold_ff_shift,4.9,=4.9,PASS,688643a
