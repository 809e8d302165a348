# Top-level ports, crossings and derates

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the CSI banks by 10%, because their view is typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets count from the register nearest the mean clock arrival, which each timing
# session picks on the layout that it reads. A level that must keep another layout's
# budgets, as the ECO keeps the frozen top's, names that layout's picks in a file of
# reference registers by clock and corner (PORT_REFERENCES, absolute or from the project's root;
# scripts/port_references.py writes it). The corner is the sign-off session's, or the
# flow's, or 'all' where several corners are loaded.
source /opt/signoff/sdc.tcl
set port_root [file dirname [file dirname [file normalize [info script]]]]
# The mean is measured in every case, since that also times the clocks propagated once
# the tree is built.
proc port_budget_clock {clock} {
  set measured [at_mean_arrival $clock]
  if {![info exists ::env(PORT_REFERENCES)] || $::env(PORT_REFERENCES) eq ""
      || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return $measured
  }
  uplevel #0 [list source [file join $::port_root $::env(PORT_REFERENCES)]]
  if {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) ne ""} {
    set corner [string toupper $::env(SIGNOFF_CORNER)]
  } elseif {[info exists ::env(FLOW_CORNERS)] && [llength $::env(FLOW_CORNERS)] > 1} {
    set corner all
  } elseif {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne ""} {
    set corner [string toupper $::env(FLOW_CORNER)]
  } else {
    set corner all
  }
  if {![dict exists $::port_references $clock $corner]} {
    error "$::env(PORT_REFERENCES) names no reference register for $clock at $corner"
  }
  set pin [get_pins -quiet [dict get $::port_references $clock $corner]]
  if {[llength $pin] != 1} {
    error "the reference register [dict get $::port_references $clock $corner] of $clock is not in the layout"
  }
  return [list -clock $clock -reference_pin $pin]
}
set outside [port_budget_clock clk]
set ring_outside [port_budget_clock ring_clk]

# tone ports
set_input_delay {*}$outside -max 300 [get_ports tone_*]
set_input_delay {*}$outside -min 0 [get_ports tone_*]

# receive bus
set_input_delay {*}$outside -max 333 [get_ports rxbus_in*]
set_input_delay {*}$outside -min 0 [get_ports rxbus_in*]
set_output_delay {*}$outside -max 333 [get_ports rxbus_out*]
set_output_delay {*}$outside -min 0 [get_ports rxbus_out*]

# descriptor port
set_input_delay {*}$outside -max 370 [get_ports desc_ready]
set_input_delay {*}$outside -min 0 [get_ports desc_ready]
set_output_delay {*}$outside -max 370 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$outside -min 0 [get_ports {desc_valid desc_data*}]

# report port
set_input_delay {*}$outside -max 370 [get_ports rpt_tready]
set_input_delay {*}$outside -min 0 [get_ports rpt_tready]
set_output_delay {*}$outside -max 370 [get_ports {rpt_tvalid rpt_tdata* rpt_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {rpt_tvalid rpt_tdata* rpt_tlast}]

# ring port
set_input_delay {*}$ring_outside -max 2000 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# scan ports, chain 77 on ring_clk
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < 77} {incr bit} {
  lappend clk_scan_in "scan_in\[$bit\]"
  lappend clk_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$outside -max [expr {$scan_share * $clk_period}] [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max [expr {$scan_share * $clk_period}] [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$ring_outside -max [expr {$scan_share * $ring_clk_period}] [get_ports {scan_in[77]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[77]}]
set_output_delay {*}$ring_outside -max [expr {$scan_share * $ring_clk_period}] [get_ports {scan_out[77]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[77]}]

# scan enable
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Bound the raw resets to one clk period and drop their hold checks, because both enter
# two-stage reset synchronizers and are asynchronous to the clocks. The bound applies
# only to a port with an input delay, so each gets one at its synchronizer's clock.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Bound the clk to ring_clk crossings to one clk period and drop their hold checks,
# because every such path ends on a synchronizer or on held data behind one.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Bound the ring_clk to clk crossings in the same way.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
