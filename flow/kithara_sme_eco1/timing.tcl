# Counter-read ECO timing of one mode

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(FLOW_MODE)
set corners $::env(FLOW_CORNERS)
set layout_dir $::env(TIMING_DIR)
set tag $::env(TIMING_TAG)
read_db [file join $layout_dir final.odb]
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef [file join $layout_dir final.spef]
read_sdc constraints/$design.$mode.sdc
report_port_references timing_${tag}_$mode
puts "timing of $layout_dir in the $mode mode"

# the registers that the patch adds or feeds anew, where the layout has them
source [file join $::env(FLOW_DIR) patch.tcl]
set block [ord::get_db_block]
set patch_pins {}
foreach register $patch_registers {
  set inst [$block findInst [lindex $register 1]]
  if {$inst ne "NULL"} {
    lappend patch_pins [get_pins [get_full_name [get_cells [$inst getName]]]/D]
  }
}
puts "[llength $patch_pins] of [llength $patch_registers] patch registers in the layout"

# slack by corner, over the whole design and at the patch registers
set file [file join $::env(FLOW_DIR) reports timing_${tag}_$mode.txt]
set channel [open $file w]
puts $channel "timing of $layout_dir in the $mode mode"
puts $channel [format "%-6s %-6s %10s %10s %10s %10s %12s %12s" mode corner setup_wns setup_tns hold_wns hold_tns \
  patch_setup patch_hold]
foreach corner $corners {
  set setup [get_property [lindex [find_timing_paths -to $patch_pins -path_delay max -scene $corner] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $patch_pins -path_delay min -scene $corner] 0] slack]
  set line [format "%-6s %-6s %10.1f %10.1f %10.1f %10.1f %12.1f %12.1f" $mode $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner] $setup $hold]
  puts $channel $line
  puts "timing: $line"
}
close $channel

# worst paths into the patch registers, then over the design
foreach corner $corners {
  report_checks -to $patch_pins -path_delay max -scene $corner -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $file
  report_checks -to $patch_pins -path_delay min -scene $corner -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $file
}
foreach corner $corners {
  report_checks -path_delay max -scene $corner -group_path_count 10 -format end -digits 1 >> $file
  report_checks -path_delay min -scene $corner -group_path_count 10 -format end -digits 1 >> $file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

# scan enable paths by capture clock, and into the partitions through their views
if {$mode eq "shift"} {
  report_scan_enable [file join $::env(FLOW_DIR) reports scan_enable_$tag.txt] \
    [list clk [get_clocks clk] ring_clk [get_pins -of_objects [all_registers -clock ring_clk] -filter "name == SE"] \
      partitions [get_pins [lmap chain [instances_of ksme_chain] {string cat $chain /scan_en}]]]
}
