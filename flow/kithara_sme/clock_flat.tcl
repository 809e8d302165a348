# Kithara-SME flat clock figures

# Read both levels' routed netlists and parasitics at one corner, the partitions as
# their own netlist in place of their view.
foreach script [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
  source $script
}
set corner $::env(FLOW_CORNER)
set chain_dir $::env(CHAIN_DIR)
foreach liberty $::env(LIBS_[string toupper $corner]) {
  read_liberty $liberty
}
read_verilog [file join $::env(FLOW_DIR) final.v]
read_verilog [file join $chain_dir final.v]
link_design kithara_sme
set ::clock_tree_built 1
read_spef [file join $::env(FLOW_DIR) final.spef]
set chains [lsort [lmap cell [get_cells -filter "ref_name == ksme_chain" *] {get_full_name $cell}]]
foreach chain $chains {
  read_spef -path $chain [file join $chain_dir final_$corner.spef]
}
read_sdc constraints/kithara_sme.func.sdc
set_propagated_clock [all_clocks]
report_port_references clock_flat_$corner
puts "flat clock figures at $corner: [llength $chains] partitions"

# Give a pin's rising arrival midway between early and late, in ps.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Give the smallest, largest and mean of a list.
proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}

# taps at the partitions' clk pins
set taps [lmap chain $chains {arrival [get_pins $chain/clk]}]

# rising-edge registers on clk, macros apart, at the top and in each partition
set top {}
set inner [dict create]
set latest 0.0
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set time [arrival $pin]
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  set owner [lindex [split $name /] 0]
  if {$owner in $chains} {
    dict lappend inner $owner $time
  } else {
    lappend top $time
  }
}

# figures against the targets
set lines {}
lassign [spread $taps] low high mean
lappend lines [format "tap arrival                 %.1f to %.1f ps, spread %.1f ps (target 25)" $low $high [expr {$high - $low}]]
set everything $top
dict for {chain times} $inner {
  lassign [spread $times] low high mean
  lappend lines [format "%-9s registers         %d, %.1f to %.1f ps, mean %.1f ps" $chain [llength $times] $low $high $mean]
  lappend everything {*}$times
}
lassign [spread $top] low high top_mean
lappend lines [format "top registers               %d, %.1f to %.1f ps, mean %.1f ps" [llength $top] $low $high $top_mean]
lassign [spread $everything] low high mean
lappend lines [format "all registers               %d, skew %.1f ps (target 120)" [llength $everything] [expr {$high - $low}]]
lappend lines [format "insertion delay, latest     %.1f ps (target 650 at SS)" $latest]
set report [open [file join $::env(FLOW_DIR) reports clock_flat_$corner.txt] w]
puts $report "flat clock figures of final at $corner"
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
report_clock_latency -clock clk -digits 1
