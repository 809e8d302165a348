# Counter-read ECO clock leaf

# Find the counters' leaf: the clock net that clocks most of the counter registers.
set leaf_counts [dict create]
foreach inst [$block getInsts] {
  if {[string match $counter_pattern [string map {\\ {}} [$inst getName]]] &&
      [string match SDF* [[$inst getMaster] getName]]} {
    dict incr leaf_counts [[[$inst findITerm CLK] getNet] getName]
  }
}
if {[dict size $leaf_counts] == 0} {
  error "no register matches $counter_pattern"
}
set counter_leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_counts] 0]
set leaf_net [$block findNet $counter_leaf]
set leaf_driver [[net_driver $leaf_net] getInst]
set above [[$leaf_driver findITerm A] getNet]
puts "counters' leaf $counter_leaf ([dict get $leaf_counts $counter_leaf] of\
  [tcl::mathop::+ {*}[dict values $leaf_counts]] counter registers), driven by\
  [$leaf_driver getName] ([[$leaf_driver getMaster] getName]) from [$above getName]"

# Hang the new registers on a buffer of the leaf driver's size, fed from the net above
# that leaf, so that the leaf keeps its load and the new registers are clocked with the
# counters they capture.
set clock_buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_$eco_prefix]
set clock_net [odb::dbNet_create $block clknet_$eco_prefix]
$clock_net setSigType CLOCK
[$clock_buffer findITerm A] connect $above
[$clock_buffer findITerm Y] connect $clock_net
foreach name $new_registers {
  [[$block findInst $name] findITerm CLK] connect $clock_net
}
touch $above
touch $clock_net
lappend new_cells $clock_buffer
puts "[llength $new_registers] new registers on [$clock_net getName], driven by [$clock_buffer getName]"
