# Kithara-SME top routing

source [file join [file dirname [info script]] setup.tcl]
open_stage repaired
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate the wires from the placement before the constraints are read, so that the
# port budgets count from the register nearest the mean clock arrival on the estimate.
estimate_parasitics -placement
read_sdc constraints/$design.func.sdc
report_port_references route
set reports [file join $::env(FLOW_DIR) reports]

# Leave half of M6 in the spine to the grid's via stacks from M5 to M7, which take an M6
# pad in every row there. With all of it offered, the router left 62 shorts and spacing
# faults on M6 beside them in the schedule's block (top-route-12).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach chain [instances_of ksme_chain] {
  set box [[$block findInst $chain] getBBox]
  if {[$box yMax] <= ([$die yMin] + [$die yMax]) / 2} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set_global_routing_region_adjustment [list [expr {double([$die xMin]) / $dbu}] [expr {double($spine_bottom) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double($spine_top) / $dbu}]] -layer M6 -adjustment 0.5

# Route globally, and stop on any overflow that the router leaves.
global_route -congestion_report_file [file join $reports congestion_route.rpt] -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair slew, setup and hold on the global routes, then legalize and update the routes.
global_route -start_incremental
repair_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repaired
save_stage global_routed

# Route in detail and write the router's remaining violations.
detailed_route -output_drc [file join $reports route_drc.rpt] -droute_end_iter $route_iterations -verbose 1

# Fill every gap in the rows.
filler_placement $fill_cells
global_connect
check_placement -verbose

# antenna check by the technology LEF's rules
check_antennas -report_file [file join $reports antenna.rpt]

# the routed design, its DEF and its netlist without fillers
run_hook routed
save_stage routed
write_db [file join $::env(FLOW_DIR) final.odb]
write_def [file join $::env(FLOW_DIR) final.def]
write_verilog -remove_cells $fill_cells [file join $::env(FLOW_DIR) final.v]
