# Kithara-SME top timing repair on the clock tree

source [file join [file dirname [info script]] setup.tcl]
open_stage clock

# Estimate the wires, then read the constraints with the tree built, so that the port
# budgets count from the register nearest the registers' mean clock arrival on the
# estimate, as sign-off picks it on its parasitics.
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
read_sdc constraints/$design.func.sdc
report_port_references repair
report_stage clock_timing

# slew, setup, then hold at both corners
repair_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
estimate_parasitics -placement
report_stage repair_timing

# legal placement, then setup again on the legal cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage repaired
run_hook repaired
save_stage repaired
