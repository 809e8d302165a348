# Chain partition settings

foreach script [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
  source $script
}
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
  read_corner_libraries $::env(FLOW_CORNERS)
} else {
  read_libraries $::env(FLOW_CORNER)
}
set_dont_use $::env(DONT_USE_LAYOUT)
set design ksme_chain

# floorplan
set core_sites 3320
set core_rows 542
set core_margin 1.08
set macro_halo 2.0
set macro_channel 10.0
set column_gap 1.08
set min_row_width 14.0
set tap_distance 25.0
set tap_cell TAPCELL_ASAP7_75t_L
set via_keepout_outside 0.072
set via_keepout_inside 0.1

# routing layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers {M4 M6}
set pin_inset 1

# placement
set place_density 0.70

# scan
set scan_chains 16
set scan_columns 4
set scan_leaf_fanout 32
set scan_branch_fanout 4
set scan_leaf_buffer BUFx6f_ASAP7_75t_L
set scan_branch_buffer BUFx12f_ASAP7_75t_L

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40
set macro_clock_pins {clk rclk wclk}
set hold_margin 10

# routing and ECO
set route_iterations 64
set eco_hold_margin 0
set filler_cells {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}

# final netlist, without the cells that hold no logic
set physical_cells {TAPCELL* FILLER*}

# Open a saved stage with the wire values, the layers and the functional constraints.
# The shift paths into SI are timed in this mode too, so their hold is repaired here.
# Once the tree is built, the wires are estimated from the placement, or extracted where
# the stage is routed, before the constraints are read: the port budgets count from the
# register nearest the mean clock arrival that the session measures while reading them,
# as sign-off measures it on its parasitics.
proc open_timed_stage {name {wires placement}} {
  open_stage $name
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  if {$built && $wires eq "routes"} {
    extract_parasitics -for_timing -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
  } elseif {$built} {
    estimate_parasitics -placement
  }
  read_sdc constraints/$::design.func.sdc
  if {$built} {
    set_propagated_clock [all_clocks]
  }
}
