# Clock tree check over both levels

source [file join [file dirname [info script]] checks_lib.tcl]
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set top_level [expr {[info exists ::env(TOP_LEVEL)] ? $::env(TOP_LEVEL) : "kithara_sme"}]
puts "clock tree of kithara_sme at $stage, $corner corner"

# Load one corner alone, as sign-off does, so that every arrival is that corner's.
read_flat_design $corner $::env(CLOCK_TOP_NETLIST) $::env(CLOCK_TOP_SPEF) $::env(CLOCK_CHAIN_NETLIST) \
  $::env(CLOCK_CHAIN_SPEF)
set ::clock_tree_built 1
read_sdc constraints/kithara_sme.func.sdc
set_propagated_clock [all_clocks]

# Take the arrival of the rising clk edge at every register of both levels. The macros'
# clock pins are no sinks of the tree, so they are reported apart.
set flops {}
set macros {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set cell [$pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    lappend macros [list $arrival [get_full_name $pin]]
  } else {
    lappend flops [list $arrival [get_full_name $pin]]
  }
}
if {[llength $flops] == 0} {
  error "no register on clk"
}
set flops [lsort -real -index 0 $flops]
lassign [lindex $flops 0] earliest earliest_pin
lassign [lindex $flops end] latest latest_pin
puts [format "%d registers from %.1f ps (%s) to %.1f ps (%s)" [llength $flops] $earliest $earliest_pin \
  $latest $latest_pin]
check_row [within $latest "" 650] clock_tree $::top_level $stage insertion_ps_$corner [format %.1f $latest] <=650
set skew [expr {$latest - $earliest}]
check_row [within $skew "" 120] clock_tree $::top_level $stage skew_ps_$corner [format %.1f $skew] <=120
if {[llength $macros]} {
  set macros [lsort -real -index 0 $macros]
  puts [format "%d macro clock pins from %.1f to %.1f ps" [llength $macros] [lindex $macros 0 0] \
    [lindex $macros end 0]]
  check_row INFO clock_tree $::top_level $stage macro_latest_ps_$corner [format %.1f [lindex $macros end 0]] none
}

# Take each tap at the first cells behind the partition's clk pin, which are the same
# in every copy.
set taps {}
foreach partition {u_chain0 u_chain1 u_chain2 u_chain3} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets $partition/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no cell behind $partition/clk"
  }
  set tap [tcl::mathfunc::min {*}$arrivals]
  puts [format "tap of %s at %.1f ps" $partition $tap]
  lappend taps $tap
}
set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
check_row [within $spread "" 25] clock_tree $::top_level $stage tap_spread_ps_$corner [format %.1f $spread] <=25
finish_check clock_tree
