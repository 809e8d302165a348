# Chain partition timing of one mode on the final layout

source [file join [file dirname [info script]] setup.tcl]
open_stage final
set mode $::env(FLOW_MODE)
set corners $::env(FLOW_CORNERS)
set ::clock_tree_built 1

# parasitics, then the constraints, as sign-off reads them
foreach corner $corners {
  read_spef -corner $corner [file join $::env(FLOW_DIR) final_$corner.spef]
}
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
report_port_references timing_$mode

# slack by corner
set file [file join $::env(FLOW_DIR) reports timing_$mode.txt]
set channel [open $file w]
puts $channel [format "%-6s %-6s %10s %10s %10s %10s" mode corner setup_wns setup_tns hold_wns hold_tns]
foreach corner $corners {
  set line [format "%-6s %-6s %10.1f %10.1f %10.1f %10.1f" $mode $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  puts $channel $line
  puts "timing: $line"
}
close $channel

# paths and limits
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $file
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $file
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $file
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
if {$mode eq "func"} {
  report_clock_figures clk $corners [file join $::env(FLOW_DIR) reports clock_arrival_final.txt]
} else {
  report_scan_enable [file join $::env(FLOW_DIR) reports scan_enable.txt]
}
