# Chain partition ECO

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_timed_stage routed routes
report_port_references eco
run_hook eco
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]

# timing on the extracted routes
report_stage routed
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]

# Repair only what the extracted routes miss, then route the changed nets again.
if {$setup_slack < 0 || $hold_slack < $eco_hold_margin} {
  puts [format "ECO round: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
  remove_fillers
  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc [file join $::env(FLOW_DIR) reports eco_drc.rpt] -droute_end_iter $route_iterations
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  extract_parasitics -for_timing -ext_model_file $rules
  report_stage eco
} else {
  puts [format "no ECO needed: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}
run_hook eco_done
save_stage eco
