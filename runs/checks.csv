check,level,stage,figure,value,target,verdict,commit
utilization,ksme_chain,placed,utilization_pct,61.3,none,INFO,5b76807
utilization,ksme_chain,final,utilization_pct,62.2,62..64,PASS,5b76807
utilization,kithara_sme,placed,utilization_pct,46.8,none,INFO,5b76807
utilization,kithara_sme,final,utilization_pct,50.4,none,INFO,5b76807
hold_buffers,ksme_chain,placed,share_pct,0.00,<7,PASS,5b76807
hold_buffers,ksme_chain,placed,count,0,none,INFO,5b76807
hold_buffers,ksme_chain,final,share_pct,2.53,<7,PASS,5b76807
hold_buffers,ksme_chain,final,count,2132,none,INFO,5b76807
hold_buffers,kithara_sme,placed,share_pct,0.00,<7,PASS,5b76807
hold_buffers,kithara_sme,placed,count,0,none,INFO,5b76807
hold_buffers,kithara_sme,final,share_pct,5.93,<7,PASS,5b76807
hold_buffers,kithara_sme,final,count,6594,none,INFO,5b76807
slvt,ksme_chain,placed,share_pct,12.13,<=28,PASS,5b76807
slvt,ksme_chain,final,share_pct,11.57,<=28,PASS,5b76807
slvt,kithara_sme,placed,share_pct,5.86,<=28,PASS,5b76807
slvt,kithara_sme,final,share_pct,10.05,<=28,PASS,5b76807
channels,kithara_sme,placed,lower_width_um,10.044,<=12,PASS,5b76807
channels,kithara_sme,placed,upper_width_um,10.044,<=12,PASS,5b76807
channels,kithara_sme,final,lower_width_um,10.044,<=12,PASS,5b76807
channels,kithara_sme,final,upper_width_um,10.044,<=12,PASS,5b76807
clock_tree,kithara_sme,final,insertion_ps_ss,393.6,<=650,PASS,5b76807
clock_tree,kithara_sme,final,skew_ps_ss,31.8,<=120,PASS,5b76807
clock_tree,kithara_sme,final,macro_latest_ps_ss,388.2,none,INFO,5b76807
clock_tree,kithara_sme,final,tap_spread_ps_ss,1.0,<=25,PASS,5b76807
clock_tree,kithara_sme,final,insertion_ps_ff,267.2,<=650,PASS,5b76807
clock_tree,kithara_sme,final,skew_ps_ff,35.3,<=120,PASS,5b76807
clock_tree,kithara_sme,final,macro_latest_ps_ff,249.5,none,INFO,5b76807
clock_tree,kithara_sme,final,tap_spread_ps_ff,1.0,<=25,PASS,5b76807
scan_shift,ksme_chain,final,chains_traced,16,=16,PASS,5b76807
scan_shift,ksme_chain,final,chains_shifted,16,=16,PASS,5b76807
scan_shift,ksme_chain,final,chains_as_listed,16,=16,PASS,5b76807
scan_shift,ksme_chain,final,longest_chain,502,<=1000,PASS,5b76807
scan_shift,kithara_sme,final,chains_traced,78,=78,PASS,5b76807
scan_shift,kithara_sme,final,chains_shifted,78,=78,PASS,5b76807
scan_shift,kithara_sme,final,chains_as_listed,14,=14,PASS,5b76807
scan_shift,kithara_sme,final,longest_chain,949,<=1000,PASS,5b76807
reset_unknown,kithara_sme,rtl,unknown_outputs,0,=0,PASS,5b76807
reset_unknown,kithara_sme,rtl,assertion_errors,0,=0,PASS,5b76807
flat_timing,kithara_sme,final,setup_wns_ss_func,10.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,setup_tns_ss_func,0.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hold_wns_ss_func,23.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hold_tns_ss_func,0.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hold_wns_ff_func,7.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hold_tns_ff_func,0.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_setup_ss_func,102.9,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ss_func,305.8,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ff_func,163.8,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_setup_ss_func,132.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ss_func,225.4,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ff_func,116.3,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_setup_ss_func,105.3,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ss_func,295.5,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ff_func,158.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_setup_ss_func,144.4,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ss_func,218.4,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ff_func,110.9,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain0_to_top_setup_ss_func,211.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain0_setup_ss_func,150.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ss_func,55.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ss_func,178.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ff_func,17.9,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ff_func,81.3,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain1_to_top_setup_ss_func,211.4,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain1_setup_ss_func,171.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ss_func,51.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ss_func,177.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ff_func,18.4,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ff_func,77.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain2_to_top_setup_ss_func,128.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain2_setup_ss_func,108.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ss_func,96.2,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ss_func,202.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ff_func,21.1,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ff_func,92.1,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain3_to_top_setup_ss_func,196.2,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain3_setup_ss_func,97.2,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ss_func,58.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ss_func,183.2,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ff_func,15.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ff_func,89.3,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_peak_hops_setup_ss_func,102.9,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_peak_hops_hold_ss_func,218.4,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_partition_to_top_setup_ss_func,128.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_partition_to_top_hold_ss_func,51.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_top_to_partition_setup_ss_func,97.2,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_top_to_partition_hold_ss_func,177.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ss_func,88.5,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ss_func,24.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ss_func,373.2,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ss_func,44.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ss_func,141.3,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ss_func,44.8,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_output_setup_ss_func,55.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_output_hold_ss_func,142.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rest_setup_ss_func,10.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rest_hold_ss_func,23.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,classes_worst_setup_ss_func,10.7,=10.7,PASS,5b76807
flat_timing,kithara_sme,final,classes_worst_hold_ss_func,23.6,=23.6,PASS,5b76807
flat_timing,kithara_sme,final,class_peak_hops_setup_ff_func,361.8,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_peak_hops_hold_ff_func,110.9,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_partition_to_top_setup_ff_func,370.4,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_partition_to_top_hold_ff_func,15.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_top_to_partition_setup_ff_func,341.4,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_top_to_partition_hold_ff_func,77.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ff_func,223.8,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ff_func,12.4,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ff_func,548.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ff_func,19.2,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ff_func,429.5,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ff_func,15.5,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_output_setup_ff_func,173.1,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_output_hold_ff_func,71.5,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rest_setup_ff_func,155.1,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rest_hold_ff_func,7.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,classes_worst_setup_ff_func,155.1,=155.1,PASS,5b76807
flat_timing,kithara_sme,final,classes_worst_hold_ff_func,7.0,=7.0,PASS,5b76807
flat_timing,kithara_sme,final,setup_wns_ss_shift,2453.4,>=0,PASS,5b76807
flat_timing,kithara_sme,final,setup_tns_ss_shift,0.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hold_wns_ss_shift,23.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hold_tns_ss_shift,0.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hold_wns_ff_shift,7.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hold_tns_ff_shift,0.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_setup_ss_shift,4362.2,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ss_shift,305.8,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain0_u_chain2_hold_ff_shift,163.8,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_setup_ss_shift,4392.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ss_shift,225.4,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain2_u_chain3_hold_ff_shift,116.3,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_setup_ss_shift,4364.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ss_shift,295.5,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain3_u_chain1_hold_ff_shift,158.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_setup_ss_shift,4403.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ss_shift,218.4,>=0,PASS,5b76807
flat_timing,kithara_sme,final,hop_u_chain1_u_chain0_hold_ff_shift,110.9,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain0_to_top_setup_ss_shift,4471.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain0_setup_ss_shift,4409.9,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ss_shift,55.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ss_shift,178.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain0_to_top_hold_ff_shift,17.9,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain0_hold_ff_shift,81.3,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain1_to_top_setup_ss_shift,4470.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain1_setup_ss_shift,4430.9,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ss_shift,51.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ss_shift,177.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain1_to_top_hold_ff_shift,18.4,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain1_hold_ff_shift,77.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain2_to_top_setup_ss_shift,4387.3,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain2_setup_ss_shift,4367.9,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ss_shift,96.2,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ss_shift,202.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain2_to_top_hold_ff_shift,21.1,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain2_hold_ff_shift,92.1,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain3_to_top_setup_ss_shift,4455.5,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain3_setup_ss_shift,4356.5,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ss_shift,58.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ss_shift,183.2,>=0,PASS,5b76807
flat_timing,kithara_sme,final,u_chain3_to_top_hold_ff_shift,15.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,top_to_u_chain3_hold_ff_shift,89.3,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_peak_hops_setup_ss_shift,4362.2,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_peak_hops_hold_ss_shift,218.4,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_partition_to_top_setup_ss_shift,2497.2,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_partition_to_top_hold_ss_shift,51.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_top_to_partition_setup_ss_shift,2453.4,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_top_to_partition_hold_ss_shift,177.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ss_shift,4347.8,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ss_shift,24.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ss_shift,4632.5,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ss_shift,44.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ss_shift,4400.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ss_shift,44.8,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_output_setup_ss_shift,4314.9,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_output_hold_ss_shift,142.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rest_setup_ss_shift,2473.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rest_hold_ss_shift,23.6,>=0,PASS,5b76807
flat_timing,kithara_sme,final,classes_worst_setup_ss_shift,2453.4,=2453.4,PASS,5b76807
flat_timing,kithara_sme,final,classes_worst_hold_ss_shift,23.6,=23.6,PASS,5b76807
flat_timing,kithara_sme,final,class_peak_hops_setup_ff_shift,4621.1,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_peak_hops_hold_ff_shift,110.9,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_partition_to_top_setup_ff_shift,2703.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_partition_to_top_hold_ff_shift,15.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_top_to_partition_setup_ff_shift,2674.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_top_to_partition_hold_ff_shift,77.7,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage1_setup_ff_shift,4483.1,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage1_hold_ff_shift,12.4,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage2_setup_ff_shift,4807.3,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage2_hold_ff_shift,19.2,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage3_setup_ff_shift,4688.8,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_stage3_hold_ff_shift,15.5,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_output_setup_ff_shift,4432.4,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rxbus_output_hold_ff_shift,71.5,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rest_setup_ff_shift,2725.8,>=0,PASS,5b76807
flat_timing,kithara_sme,final,class_rest_hold_ff_shift,7.0,>=0,PASS,5b76807
flat_timing,kithara_sme,final,classes_worst_setup_ff_shift,2674.7,=2674.7,PASS,5b76807
flat_timing,kithara_sme,final,classes_worst_hold_ff_shift,7.0,=7.0,PASS,5b76807
utilization,kithara_sme_eco1,final,utilization_pct,50.5,none,INFO,5b76807
hold_buffers,kithara_sme_eco1,final,share_pct,5.91,<7,PASS,5b76807
hold_buffers,kithara_sme_eco1,final,count,6596,none,INFO,5b76807
slvt,kithara_sme_eco1,final,share_pct,10.07,<=28,PASS,5b76807
clock_tree,kithara_sme_eco1,final,insertion_ps_ss,399.2,<=650,PASS,5b76807
clock_tree,kithara_sme_eco1,final,skew_ps_ss,37.3,<=120,PASS,5b76807
clock_tree,kithara_sme_eco1,final,macro_latest_ps_ss,388.0,none,INFO,5b76807
clock_tree,kithara_sme_eco1,final,tap_spread_ps_ss,1.0,<=25,PASS,5b76807
clock_tree,kithara_sme_eco1,final,insertion_ps_ff,267.2,<=650,PASS,5b76807
clock_tree,kithara_sme_eco1,final,skew_ps_ff,35.2,<=120,PASS,5b76807
clock_tree,kithara_sme_eco1,final,macro_latest_ps_ff,249.5,none,INFO,5b76807
clock_tree,kithara_sme_eco1,final,tap_spread_ps_ff,1.0,<=25,PASS,5b76807
scan_shift,kithara_sme_eco1,final,chains_traced,78,=78,PASS,5b76807
scan_shift,kithara_sme_eco1,final,chains_shifted,78,=78,PASS,5b76807
scan_shift,kithara_sme_eco1,final,chains_as_listed,14,=14,PASS,5b76807
scan_shift,kithara_sme_eco1,final,longest_chain,989,<=1000,PASS,5b76807
reset_unknown,kithara_sme_eco1,rtl,unknown_outputs,0,=0,PASS,5b76807
reset_unknown,kithara_sme_eco1,rtl,assertion_errors,0,=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,setup_wns_ss_func,-15.5,>=0,FAIL,5b76807
flat_timing,kithara_sme_eco1,final,setup_tns_ss_func,-96.5,>=0,FAIL,5b76807
flat_timing,kithara_sme_eco1,final,hold_wns_ss_func,23.6,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hold_tns_ss_func,0.0,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hold_wns_ff_func,4.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hold_tns_ff_func,0.0,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_setup_ss_func,102.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_hold_ss_func,305.8,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_hold_ff_func,163.8,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_setup_ss_func,132.6,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_hold_ss_func,225.5,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_hold_ff_func,116.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_setup_ss_func,105.3,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_hold_ss_func,295.5,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_hold_ff_func,158.6,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_setup_ss_func,144.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_hold_ss_func,218.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_hold_ff_func,110.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_setup_ss_func,211.6,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_setup_ss_func,150.8,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_hold_ss_func,55.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_hold_ss_func,177.8,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_hold_ff_func,18.0,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_hold_ff_func,81.2,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_setup_ss_func,211.1,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_setup_ss_func,171.7,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_hold_ss_func,51.7,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_hold_ss_func,177.5,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_hold_ff_func,18.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_hold_ff_func,77.6,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_setup_ss_func,127.8,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_setup_ss_func,109.1,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_hold_ss_func,96.3,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_hold_ss_func,202.0,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_hold_ff_func,21.2,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_hold_ff_func,94.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_setup_ss_func,196.0,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_setup_ss_func,98.8,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_hold_ss_func,58.1,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_hold_ss_func,182.1,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_hold_ff_func,15.1,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_hold_ff_func,90.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_peak_hops_setup_ss_func,102.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_peak_hops_hold_ss_func,218.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_partition_to_top_setup_ss_func,127.8,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_partition_to_top_hold_ss_func,51.7,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_top_to_partition_setup_ss_func,98.8,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_top_to_partition_hold_ss_func,177.5,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_setup_ss_func,88.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_hold_ss_func,24.7,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_setup_ss_func,373.2,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_hold_ss_func,44.7,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_setup_ss_func,141.6,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_hold_ss_func,44.8,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_output_setup_ss_func,44.2,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_output_hold_ss_func,141.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rest_setup_ss_func,-15.5,>=0,FAIL,5b76807
flat_timing,kithara_sme_eco1,final,class_rest_hold_ss_func,23.6,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,classes_worst_setup_ss_func,-15.5,=-15.5,PASS,5b76807
flat_timing,kithara_sme_eco1,final,classes_worst_hold_ss_func,23.6,=23.6,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_peak_hops_setup_ff_func,361.8,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_peak_hops_hold_ff_func,110.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_partition_to_top_setup_ff_func,369.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_partition_to_top_hold_ff_func,15.1,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_top_to_partition_setup_ff_func,341.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_top_to_partition_hold_ff_func,77.6,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_setup_ff_func,223.7,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_hold_ff_func,12.5,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_setup_ff_func,548.0,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_hold_ff_func,19.2,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_setup_ff_func,429.7,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_hold_ff_func,14.1,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_output_setup_ff_func,173.2,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_output_hold_ff_func,71.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rest_setup_ff_func,160.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rest_hold_ff_func,4.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,classes_worst_setup_ff_func,160.4,=160.4,PASS,5b76807
flat_timing,kithara_sme_eco1,final,classes_worst_hold_ff_func,4.9,=4.9,PASS,5b76807
flat_timing,kithara_sme_eco1,final,setup_wns_ss_shift,2453.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,setup_tns_ss_shift,0.0,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hold_wns_ss_shift,23.6,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hold_tns_ss_shift,0.0,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hold_wns_ff_shift,4.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hold_tns_ff_shift,0.0,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_setup_ss_shift,4362.2,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_hold_ss_shift,305.8,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain0_u_chain2_hold_ff_shift,163.8,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_setup_ss_shift,4391.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_hold_ss_shift,225.5,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain2_u_chain3_hold_ff_shift,116.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_setup_ss_shift,4364.6,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_hold_ss_shift,295.5,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain3_u_chain1_hold_ff_shift,158.6,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_setup_ss_shift,4403.7,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_hold_ss_shift,218.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,hop_u_chain1_u_chain0_hold_ff_shift,110.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_setup_ss_shift,4470.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_setup_ss_shift,4410.1,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_hold_ss_shift,55.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_hold_ss_shift,177.8,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain0_to_top_hold_ff_shift,18.0,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain0_hold_ff_shift,81.2,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_setup_ss_shift,4470.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_setup_ss_shift,4431.0,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_hold_ss_shift,51.7,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_hold_ss_shift,177.5,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain1_to_top_hold_ff_shift,18.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain1_hold_ff_shift,77.6,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_setup_ss_shift,4387.1,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_setup_ss_shift,4368.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_hold_ss_shift,96.3,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_hold_ss_shift,202.0,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain2_to_top_hold_ff_shift,21.2,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain2_hold_ff_shift,94.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_setup_ss_shift,4455.3,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_setup_ss_shift,4358.1,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_hold_ss_shift,58.1,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_hold_ss_shift,182.1,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,u_chain3_to_top_hold_ff_shift,15.1,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,top_to_u_chain3_hold_ff_shift,90.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_peak_hops_setup_ss_shift,4362.2,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_peak_hops_hold_ss_shift,218.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_partition_to_top_setup_ss_shift,2496.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_partition_to_top_hold_ss_shift,51.7,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_top_to_partition_setup_ss_shift,2453.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_top_to_partition_hold_ss_shift,177.5,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_setup_ss_shift,4347.7,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_hold_ss_shift,24.7,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_setup_ss_shift,4632.5,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_hold_ss_shift,44.7,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_setup_ss_shift,4400.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_hold_ss_shift,44.8,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_output_setup_ss_shift,4303.5,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_output_hold_ss_shift,141.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rest_setup_ss_shift,2472.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rest_hold_ss_shift,23.6,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,classes_worst_setup_ss_shift,2453.4,=2453.4,PASS,5b76807
flat_timing,kithara_sme_eco1,final,classes_worst_hold_ss_shift,23.6,=23.6,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_peak_hops_setup_ff_shift,4621.1,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_peak_hops_hold_ff_shift,110.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_partition_to_top_setup_ff_shift,2703.3,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_partition_to_top_hold_ff_shift,15.1,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_top_to_partition_setup_ff_shift,2674.7,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_top_to_partition_hold_ff_shift,77.6,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_setup_ff_shift,4483.0,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage1_hold_ff_shift,12.5,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_setup_ff_shift,4807.3,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage2_hold_ff_shift,19.2,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_setup_ff_shift,4689.0,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_stage3_hold_ff_shift,14.1,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_output_setup_ff_shift,4432.5,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rxbus_output_hold_ff_shift,71.4,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rest_setup_ff_shift,2725.7,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,class_rest_hold_ff_shift,4.9,>=0,PASS,5b76807
flat_timing,kithara_sme_eco1,final,classes_worst_setup_ff_shift,2674.7,=2674.7,PASS,5b76807
flat_timing,kithara_sme_eco1,final,classes_worst_hold_ff_shift,4.9,=4.9,PASS,5b76807
