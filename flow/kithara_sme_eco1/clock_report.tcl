# Counter-read ECO clock leaf against the counters' leaf

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(FLOW_CORNER)
read_db [file join $::env(FLOW_DIR) final.odb]
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef [file join $::env(FLOW_DIR) final.spef]
read_sdc constraints/$design.func.sdc
report_port_references clock_leaf_$corner
set block [ord::get_db_block]

# Give the rising arrival, midway between early and late, and the rising slew at the
# register clock pins of a net, in ps.
proc leaf_figures {net} {
  set arrivals {}
  set slews {}
  foreach iterm [net_loads $net] {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set pin [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/CLK]
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    lappend slews [get_property $pin slew_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "[$net getName] clocks no register"
  }
  return [list $arrivals $slews]
}

# the counters' leaf, found as the ECO found it, and the new leaf
set leaf_counts [dict create]
foreach inst [$block getInsts] {
  if {[string match $counter_pattern [string map {\\ {}} [$inst getName]]] &&
      [string match SDF* [[$inst getMaster] getName]]} {
    dict incr leaf_counts [[[$inst findITerm CLK] getNet] getName]
  }
}
set counter_leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_counts] 0]
set new_leaves [list clknet_$eco_prefix]
foreach net [$block getNets] {
  if {[string match clknet_${eco_prefix}_leaf* [$net getName]]} {
    lappend new_leaves [$net getName]
  }
}
foreach new_leaf $new_leaves {
  if {[$block findNet $new_leaf] eq "NULL"} {
    error "no net $new_leaf"
  }
}

set file [file join $::env(FLOW_DIR) reports clock_leaf_$corner.txt]
set channel [open $file w]
puts $channel [format "%-6s %-28s %5s %9s %9s %9s %9s" corner leaf sinks earliest latest mean max_slew]
set all {}
set new_arrivals {}
foreach name [concat [list $counter_leaf] $new_leaves] {
  lassign [leaf_figures [$block findNet $name]] arrivals slews
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {$name eq $counter_leaf} {
    set counter_mean $mean
  } else {
    lappend new_arrivals {*}$arrivals
  }
  lappend all {*}$arrivals
  set line [format "%-6s %-28s %5d %9.1f %9.1f %9.1f %9.1f" $corner $name [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean [tcl::mathfunc::max {*}$slews]]
  puts $channel $line
  puts "clock leaf: $line"
}
set line [format "%-6s new leaves' mean after the counters' leaf %.1f ps, skew over all these leaves %.1f ps" $corner \
  [expr {[tcl::mathop::+ {*}$new_arrivals] / [llength $new_arrivals] - $counter_mean}] \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
puts $channel $line
puts "clock leaf: $line"
close $channel
