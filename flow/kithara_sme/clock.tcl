# Kithara-SME top clock tree

source [file join [file dirname [info script]] setup.tcl]
open_timed_stage placed
estimate_parasitics -placement
run_hook clock

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x2 [expr {[$die xMin] + [$die xMax]}]
set die_y2 [expr {[$die yMin] + [$die yMax]}]

# Give the boxes of the fixed cells and macros, which the tree's buffers must keep clear of.
proc fixed_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Give the row that holds the point x y, in database units.
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return ""
}

# Tell whether a cell of the given size at x y lies inside one row and clear of the fixed boxes.
proc site_free {x y width height} {
  set row [row_at $x $y]
  if {$row eq ""} {
    return 0
  }
  set box [$row getBBox]
  if {$x + $width > [$box xMax] || $y != [$box yMin]} {
    return 0
  }
  foreach fixed $::fixed {
    lassign $fixed x1 y1 x2 y2
    if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $height > $y1} {
      return 0
    }
  }
  return 1
}

# Place a group of buffers, each centered near its point in microns and in the first row
# at or above it, mirrored about the die's center where the group asks for it. Every
# copy is moved by the same number of sites until all of them lie on free sites, then
# fixed.
proc place_group {group} {
  global block dbu die_x2 die_y2 fixed
  set site [expr {round(0.054 * $dbu)}]
  set row_height [expr {round(0.27 * $dbu)}]
  for {set step 0} {$step < 400} {incr step} {
    set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
    set spots {}
    foreach {name x y mirror} $group {
      set master [[$block findInst $name] getMaster]
      set width [$master getWidth]
      set height [$master getHeight]
      set left [expr {$site * round(($x * $dbu - $width / 2.0) / $site) + $shift}]
      set bottom [expr {$row_height * int(ceil($y * $dbu / $row_height - 1e-6))}]
      if {[string first x $mirror] >= 0} {
        set left [expr {$die_x2 - $left - $width}]
      }
      if {[string first y $mirror] >= 0} {
        set bottom [expr {$die_y2 - $bottom - $height}]
      }
      if {![site_free $left $bottom $width $height]} {
        break
      }
      lappend spots $name $left $bottom
    }
    if {[llength $spots] == 3 * [llength $group] / 4} {
      foreach {name left bottom} $spots {
        set inst [$block findInst $name]
        $inst setOrient [[row_at $left $bottom] getOrient]
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        lappend fixed [list $left $bottom [expr {$left + [[$inst getMaster] getWidth]}] \
          [expr {$bottom + [[$inst getMaster] getHeight]}]]
        puts [format "%s fixed at %.3f %.3f" $name [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
      }
      return
    }
  }
  error "no free sites for [lindex $group 0] and its mirror copies"
}

# Give the database's pin of an instance pin name.
proc iterm_of {pin_name} {
  set split [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$split - 1}]]]
  return [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
}

# Give a pin's center in microns.
proc pin_center {pin_name} {
  set iterm [iterm_of $pin_name]
  set box [$iterm getBBox]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set fixed [fixed_boxes]

# Insert a buffer ahead of the given pins, under exact names for it and the net it drives.
proc insert_named_buffer {cell pins name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
    -buffer_name $name -net_name $net_name]]]
  [[$inst findITerm Y] getNet] rename $net_name
  $inst rename $name
  return $name
}

# Find the sinks of clk: the partitions' taps, the CSI banks and the rest.
set clock_net [$block findNet clk]
set chains [instances_of ksme_chain]
set banks [instances_of fakeram_256x64]
set tap_pins [lmap chain $chains {string cat $chain /clk}]
set bank_pins {}
foreach bank $banks {
  if {[[[iterm_of $bank/clk] getNet] getName] eq "clk"} {
    lappend bank_pins $bank/clk
  }
}
set gate_pins {}
set free_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] in [concat $chains $banks]} {
    continue
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins [$iterm getName]
  } else {
    lappend free_pins [$iterm getName]
  }
}
puts "clk drives [llength $tap_pins] partition taps, [llength $bank_pins] CSI banks,\
  [llength $gate_pins] clock gates and [llength $free_pins] registers;\
  [expr {[llength $banks] - [llength $bank_pins]}] CSI banks are behind clock gates"

# Take the banks off clk until the register tree is built, so that the tree builder does
# not give them a macro tree of their own ahead of the registers.
foreach pin $bank_pins {
  [iterm_of $pin] disconnect
}

# Drive each partition's tap from a buffer in the spine row beside it. Chain 0's buffer
# sets the place, and the others are its mirror images about the die's center.
set tap_buffers {}
foreach chain $chains pin $tap_pins {
  set name htree_tap[string index $chain end]
  insert_named_buffer $htree_leaf_cell $pin $name ${name}_net
  lappend tap_buffers $name
}
lassign [pin_center [lindex $tap_pins 0]] tap_x tap_y
set lower_y [expr {$tap_y + $row_halo + 0.2}]
set mirrors [dict create u_chain0 "" u_chain1 y u_chain2 x u_chain3 xy]
set group {}
foreach chain $chains name $tap_buffers {
  lappend group $name $tap_x $lower_y [dict get $mirrors $chain]
}
place_group $group

# Split the H at the spine's edges: one buffer for the lower pair and one for the upper
# pair, both on the die's vertical center line.
set lower_taps [lmap chain {u_chain0 u_chain2} {string cat htree_tap[string index $chain end] /A}]
set upper_taps [lmap chain {u_chain1 u_chain3} {string cat htree_tap[string index $chain end] /A}]
insert_named_buffer $htree_cell $lower_taps htree_lower htree_lower_net
insert_named_buffer $htree_cell $upper_taps htree_upper htree_upper_net
set center_x [expr {$die_x2 / 2.0 / $dbu}]
set center_y [expr {$die_y2 / 2.0 / $dbu}]
place_group [list htree_lower $center_x $lower_y "" htree_upper $center_x $lower_y y]

# Give the top's registers their own branch, whose root sits just above the bank row on
# the center line, next to the H's center. It splits into the free registers and the
# clock gates, so that the two can be balanced against each other.
insert_named_buffer $htree_cell $free_pins clk_free_root clk_free
insert_named_buffer $htree_cell $gate_pins clk_gates_root clk_gates
insert_named_buffer $htree_cell {clk_free_root/A clk_gates_root/A} clk_top_root clk_top
set bank_top 0
foreach bank $banks {
  set bank_top [tcl::mathfunc::max $bank_top [lindex [inst_box $bank] 3]]
}
set branch_y [expr {$bank_top + $row_halo + 0.3}]
place_group [list clk_top_root $center_x $branch_y ""]
place_group [list clk_free_root $center_x $branch_y ""]
place_group [list clk_gates_root $center_x $branch_y ""]

# Drive the H's center from the trunk's end, west of the bank row on the spine's center
# line, so that the trunk runs straight east to the center and splits there.
set bank_left [lindex [inst_box [lindex $banks 0]] 0]
insert_named_buffer $htree_cell {htree_lower/A htree_upper/A clk_top_root/A} htree_trunk htree_center
place_group [list htree_trunk [expr {$bank_left - $row_halo - 3.0}] $center_y ""]

# Buffer the port at the west edge.
insert_named_buffer $htree_cell htree_trunk/A htree_root htree_trunk_net
place_group [list htree_root 2.0 $center_y ""]

# Route the H-tree's nets at double spacing. M6 and M7 allow only widths of 32, 160 and
# 288 nm and up, so the router would write a double width as a taper without the spacing.
set htree_nets [concat clk htree_trunk_net htree_center htree_lower_net htree_upper_net \
  [lmap name $tap_buffers {string cat $name _net}]]
set htree_cells [concat htree_root htree_trunk htree_lower htree_upper $tap_buffers]
create_ndr -name htree_rule -spacing *2
foreach net $htree_nets {
  assign_ndr -ndr htree_rule -net $net
}

# nets behind the clock gates
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# Build the trees behind the gates first, so that the register tree can balance the
# gated registers against the free ones when it is built over them. ring_clk gets a
# plain tree from its port.
puts "building trees on [llength $gated_nets] gated nets"
clock_tree_synthesis -clk_nets $gated_nets -root_buf $htree_cell -apply_ndr none -max_sink_slew $clock_sink_slew
puts "building trees on clk_free, clk_gates and ring_clk"
clock_tree_synthesis -clk_nets {clk_free clk_gates ring_clk} -root_buf $htree_cell -apply_ndr none -max_sink_slew $clock_sink_slew

# Estimate the wires of the built trees, then read the constraints again, so that the
# port budgets count from the register nearest the registers' mean clock arrival on the
# estimate.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/$design.func.sdc
report_port_references clock

# Give the net at the root of the tree that drives a net, through the tree's buffers.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] ||
        [$driver getName] in {clk_top_root clk_free_root clk_gates_root}} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Give each CSI bank a buffer of its own beside its clock pin, of the size of the nearest
# leaf buffer of the register tree and driven from the net above that leaf, so that the
# bank is clocked with the registers around it, never behind a clock gate, and the leaf
# keeps its load: hung on the leaf itself, a bank's pin, far from the leaf's registers,
# took those registers' clock slew to 91 ps at SS (65.7 ps at TT against 60, top-route-9's
# trial).
set leaf_drivers {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]] &&
      [tree_root $net] eq "clk_free"} {
    lappend leaf_drivers [list $net $driver]
  }
}
puts "[llength $leaf_drivers] leaf nets on the register tree"
set bank_index 0
foreach pin $bank_pins {
  lassign [pin_center $pin] x y
  set best ""
  foreach leaf $leaf_drivers {
    lassign $leaf net driver
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x / double($dbu) - $x) + abs($driver_y / double($dbu) - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $driver]
    }
  }
  lassign $best distance leaf driver
  set above [[$driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_bank_$bank_index]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set bank_net [odb::dbNet_create $block clknet_bank_$bank_index]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $above
  [$buffer findITerm Y] connect $bank_net
  [iterm_of $pin] connect $bank_net
  puts [format "%s behind clkbuf_bank_%d, beside %s's driver, %.1f um away" $pin $bank_index [$leaf getName] $distance]
  incr bank_index
}
detailed_placement
estimate_parasitics -placement

# Give the mean rising arrival of the registers behind the clock gates less that of the
# free registers, in ps.
proc gate_offset {} {
  set sums [dict create gated 0.0 free 0.0]
  set counts [dict create gated 0 free 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set branch ""
    set net [[$inst findITerm CLK] getNet]
    while {$branch eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[$driver getName] eq "clk_free_root"} {
        set branch free
      } elseif {[string match ICG* $master]} {
        set branch gated
      } elseif {[string match BUF* $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    if {$branch ne ""} {
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      dict set sums $branch [expr {[dict get $sums $branch] + $arrival}]
      dict incr counts $branch
    }
  }
  return [expr {[dict get $sums gated] / [dict get $counts gated] - [dict get $sums free] / [dict get $counts free]}]
}

# Delay the earlier of the free and the gated branch at its root until both are clocked
# alike on average, because the tree builder balances the gates only coarsely.
set delays {}
set offset [gate_offset]
puts [format "registers behind the gates %.1f ps after the free ones" $offset]
set sign [expr {$offset > 0 ? 1 : -1}]
set earlier [expr {$offset > 0 ? "clk_free_root/A" : "clk_gates_root/A"}]
while {$sign * $offset > $delay_step / 2} {
  set name clk_delay[llength $delays]
  insert_named_buffer $delay_cell $earlier $name ${name}_net
  place_group [list $name $center_x $branch_y ""]
  lappend delays $name
  estimate_parasitics -placement
  set offset [gate_offset]
  puts [format "%s: registers behind the gates %.1f ps after the free ones" $name $offset]
}

# Give the mean rising arrival of the top's registers less that of the partitions'
# registers (tap arrival plus their own latency), in ps.
proc branch_offset {internal} {
  set taps {}
  foreach pin [get_pins [lmap chain [instances_of ksme_chain] {string cat $chain /clk}]] {
    lappend taps [get_property $pin arrival_max_rise]
  }
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni {ksme_chain fakeram_256x64}} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count - [tcl::mathop::+ {*}$taps] / [llength $taps] - $internal}]
}

# Delay the register branch with buffers at its root until the top's registers are
# clocked with the partitions' registers on average. The view gives the latency of the
# partition's latest register, and its registers come on average partition_spread
# before that.
set internal [expr {[partition_latency $::env(CHAIN_LIB_SS)] - $partition_spread}]
set offset [branch_offset $internal]
puts [format "partition mean latency %.1f ps, top registers %.1f ps after the partitions' registers" $internal $offset]
while {$offset < -$delay_step / 2} {
  set name clk_delay[llength $delays]
  insert_named_buffer $delay_cell clk_top_root/A $name ${name}_net
  place_group [list $name $center_x $branch_y ""]
  lappend delays $name
  estimate_parasitics -placement
  set offset [branch_offset $internal]
  puts [format "%s: top registers %.1f ps after the partitions' registers" $name $offset]
}

# Keep later steps off the H-tree and the delay buffers.
set_dont_touch [get_cells [concat $htree_cells $delays]]
set_dont_touch [get_nets $htree_nets]

# Legalize the tree's buffers around the fixed ones.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage clock
save_stage clock
