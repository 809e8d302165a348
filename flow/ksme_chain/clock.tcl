# Chain partition clock tree

source [file join [file dirname [info script]] setup.tcl]
open_timed_stage placed
run_hook clock
set corners $::env(FLOW_CORNERS)

# Take the SRAM clock pins off before the tree, because the builder would give the
# macros a tree of their own, clocked apart from their registers.
set macro_clocks [disconnect_macro_clocks $macro_clock_pins]

# register tree on LVT buffers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
reconnect_macro_clocks $macro_clocks

# Estimate the wires of the built tree, then read the constraints again, so that the port
# budgets count from the register nearest the registers' mean clock arrival on the
# estimate rather than on bare pins.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
report_port_references clock
report_clock_figures clk $corners [file join $::env(FLOW_DIR) reports clock_arrival_built.txt]
report_stage clock_tree

# setup, then hold at every corner, and legal placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_figures clk $corners [file join $::env(FLOW_DIR) reports clock_arrival_repaired.txt]
report_stage clock
run_hook clock_done
save_stage clock
