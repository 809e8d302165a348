# Kithara-SME top clock figures

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "clock"}]
set corner $::env(FLOW_CORNER)
open_stage $stage
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1

# Read the routed stage's extracted parasitics, and estimate the others from the
# placement, before the constraints.
if {$stage in {routed final}} {
  read_spef [file join $::env(FLOW_DIR) final.spef]
} else {
  estimate_parasitics -placement
}
read_sdc constraints/$design.func.sdc
report_port_references clock_report_$corner
puts "clock figures of $stage at $corner"

# Give a clock pin's rising arrival midway between early and late, in ps.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

# Give the average of a list.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# partition taps and the partitions' own latency from their view
set internal [partition_latency $::env(CHAIN_LIB_[string toupper $corner])]
set taps {}
foreach chain [instances_of ksme_chain] {
  set pin [get_pins $chain/clk]
  set tap [arrival $pin]
  lappend taps $tap
  puts [format "tap %-10s %7.1f ps, late %7.1f ps" $chain $tap [get_property $pin arrival_max_rise]]
}
set tap_spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]

# the top's own rising-edge registers on clk, macros apart
set registers {}
set latest 0.0
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell in {ksme_chain fakeram_256x64}} {
    continue
  }
  lappend registers [arrival $pin]
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set banks [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "name == clk"] {
  arrival $pin
}]

# figures against the targets
set insertion [expr {max([tcl::mathfunc::max {*}$taps] + $internal, $latest)}]
set skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
set offset [expr {[mean $registers] - [mean $taps] - $internal}]
set lines [list \
  [format "partition internal latency %7.1f ps (from %s)" $internal [file tail $::env(CHAIN_LIB_[string toupper $corner])]] \
  [format "tap arrival, mean           %7.1f ps" [mean $taps]] \
  [format "tap spread                  %7.1f ps (target 25)" $tap_spread] \
  [format "top registers               %d, %.1f to %.1f ps, mean %.1f ps" [llength $registers] \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] [mean $registers]] \
  [format "top register skew           %7.1f ps (target 120)" $skew] \
  [format "CSI banks                   %.1f to %.1f ps" [tcl::mathfunc::min {*}$banks] [tcl::mathfunc::max {*}$banks]] \
  [format "top mean after partitions' latest  %7.1f ps" $offset] \
  [format "insertion delay, latest     %7.1f ps (target 650 at SS)" $insertion]]
set report [open [file join $::env(FLOW_DIR) reports clock_$corner.txt] w]
puts $report "clock figures of $stage at $corner"
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
report_clock_latency -clock {clk ring_clk} -include_internal_latency -digits 1
