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
set leaf_sinks [llength [lsearch -all -exact [lmap iterm [$leaf_net getITerms] {[$iterm getMTerm] getName}] CLK]]
puts "counters' leaf $counter_leaf ([dict get $leaf_counts $counter_leaf] of\
  [tcl::mathop::+ {*}[dict values $leaf_counts]] counter registers, $leaf_sinks registers in all), driven by\
  [$leaf_driver getName] ([[$leaf_driver getMaster] getName]) from [$above getName]"

# Hang the new registers on a buffer of the leaf driver's size, fed from the net above
# that leaf, so that the leaf keeps its load and the new registers are clocked with the
# counters they capture. The placement step splits this leaf where it would carry more
# registers than the counters' leaf.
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

# The read patch puts a gate in front of each changed register, whose path from the
# decoder has no more room than the frozen top left it. Clock those registers
# $eco_late_stages buffers later: buffers of their leaf driver's size in a row, fed
# from that leaf.
set late_buffers {}
set late_pins [dict create]
foreach name $changed_registers {
  set iterm [[$block findInst $name] findITerm CLK]
  dict lappend late_pins [[$iterm getNet] getName] $iterm
}
dict for {leaf_name iterms} $late_pins {
  set leaf [$block findNet $leaf_name]
  set driver [[net_driver $leaf] getInst]
  set name clkbuf_${eco_prefix}_late[llength $late_buffers]
  set net_name clknet_${eco_prefix}_late[llength $late_buffers]
  set feed $leaf
  for {set stage 0} {$stage < $eco_late_stages} {incr stage} {
    set suffix [expr {$stage == 0 ? "" : "_$stage"}]
    set buffer [odb::dbInst_create $block [$driver getMaster] $name$suffix]
    set net [odb::dbNet_create $block $net_name$suffix]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    touch $feed
    lappend new_cells $buffer
    if {$stage < $eco_late_stages - 1} {
      lappend late_buffers [list $buffer [lmap iterm $iterms {$iterm getInst}]]
    }
    set feed $net
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    # the later clock takes hold from the scan path, so let the repair buffer it
    set scan_in [[$iterm getInst] findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      touch [$scan_in getNet]
    }
  }
  touch $net
  lappend late_buffers [list $buffer [lmap iterm $iterms {$iterm getInst}]]
  puts "[llength $iterms] changed registers on [$net getName], behind [$buffer getName] on $leaf_name"
}
