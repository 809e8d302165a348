# Counter-read ECO scan stitching

# Give what a chain net leads to through buffers, nearest first: {end} at the chain's
# scan output, {flop INST} at the next scan input, or an empty list.
proc scan_successor {net index} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {"scan_out\[$index\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
        return end
      }
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return {}
}

# Give the scan flops of the chain that starts at a scan input port, in shift order, or
# an empty list where the chain enters a partition or does not reach its scan output.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set flops {}
  while {[llength $flops] < 4000} {
    lassign [scan_successor $net $index] kind inst
    if {$kind eq "end"} {
      return $flops
    }
    if {$kind ne "flop"} {
      return {}
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return {}
}

# Give the clock port that a register's clock pin reaches through the tree.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}}] 0]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the top's own chains on clk
set chains [dict create]
for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
  set flops [trace_chain $index]
  if {[llength $flops] && [clock_port [lindex $flops 0]] eq "clk"} {
    dict set chains $index $flops
  }
}
puts "[dict size $chains] of the top's chains run on clk: [dict keys $chains]"

# Order the new registers as a path, each next to the one before, from the one nearest
# the centre of the others.
set points [lmap name $new_registers {concat [inst_centre [$block findInst $name]] $name}]
set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

# Find the link of a clk chain, from one flop to the next, that the new registers lengthen
# least when they are put into it.
set best {}
dict for {index flops} $chains {
  for {set position 0} {$position + 1 < [llength $flops]} {incr position} {
    lassign [inst_centre [lindex $flops $position]] x1 y1
    lassign [inst_centre [lindex $flops $position+1]] x2 y2
    set cost [expr {abs($x1 - $centre_x) + abs($y1 - $centre_y) + abs($x2 - $centre_x) + abs($y2 - $centre_y) -
                    abs($x1 - $x2) - abs($y1 - $y2)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index $position]
    }
  }
}
lassign $best cost chain position
set flops [dict get $chains $chain]
set before [lindex $flops $position]
set after [lindex $flops $position+1]

# Walk the new registers from the one nearest the flop before the link.
lassign [inst_centre $before] x y
set order {}
while {[llength $points]} {
  set nearest 0
  set distance -1
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < 0 || $d < $distance} {
      set nearest $i
      set distance $d
    }
  }
  lassign [lindex $points $nearest] x y name
  lappend order [$block findInst $name]
  set points [lreplace $points $nearest $nearest]
}

# Give each new register the scan enable of the nearest frozen flop whose enable net has
# taken fewer than enable_loads new pins. All 40 on the enable of the link's flop took
# that net's slew 1.6 ps over its limit at SS.
set frozen_enables {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [lsearch -exact $order $inst] < 0} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend frozen_enables [concat [inst_centre $inst] [list $net]]
    }
  }
}
set enable_count [dict create]
foreach inst $order {
  lassign [inst_centre $inst] x y
  set nearest [lsort -real -index 0 [lmap entry $frozen_enables {
    lassign $entry fx fy net
    list [expr {abs($fx - $x) + abs($fy - $y)}] $net
  }]]
  foreach entry $nearest {
    set net [lindex $entry 1]
    set name [$net getName]
    if {![dict exists $enable_count $name] || [dict get $enable_count $name] < $enable_loads} {
      dict incr enable_count $name
      [$inst findITerm SE] connect $net
      touch $net
      break
    }
  }
}
puts "the new registers take the scan enable of [dict size $enable_count] nets: $enable_count"

# Put the registers into the link.
set previous [[$before findITerm QN] getNet]
set next_input [$after findITerm SI]
touch $previous
touch [$next_input getNet]
$next_input disconnect
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
  touch $previous
}
$next_input connect $previous
set length [expr {[llength $flops] + [llength $order]}]
puts "put [llength $order] registers into chain $chain between [$before getName] and [$after getName],\
  [llength $flops] to $length flops"
if {$length >= 1000} {
  error "chain $chain would hold $length flops"
}

# Write the shift order of every chain of the top, traced again from its ports.
set channel [open [file join $::env(FLOW_DIR) scan_chains.txt] w]
puts $channel "# Written by the counter-read ECO (flow/kithara_sme_eco1/scan.tcl): per chain, its ports and length, then its flops from scan in to scan out, named as the netlist's escaped identifiers"
for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
  set traced [trace_chain $index]
  if {[llength $traced] == 0} {
    continue
  }
  puts $channel "chain scan_in\[$index\] scan_out\[$index\] [llength $traced]"
  foreach flop $traced {
    puts $channel [string map {\\ {}} [$flop getName]]
  }
}
close $channel
