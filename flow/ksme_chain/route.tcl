# Chain partition routing

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_timed_stage clock
report_port_references route
run_hook route

# global route
global_route -congestion_report_file [file join $::env(FLOW_DIR) reports congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage global_route

# repair on the global routes, and route again where cells changed
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repaired

# antennas
check_antennas -report_file [file join $::env(FLOW_DIR) reports antenna.txt]

# detailed route
detailed_route -output_drc [file join $::env(FLOW_DIR) reports route_drc.rpt] -droute_end_iter $route_iterations

# fill every row
filler_placement $filler_cells
global_connect
check_placement -verbose
run_hook route_done
save_stage routed
