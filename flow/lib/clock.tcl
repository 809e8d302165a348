# Clock tree helpers

# Take the clock pins of the macros off their nets, so that the tree builder gives them
# no tree of their own. A pin behind a clock gate stays, since the gate is a sink of the
# register tree. Returns {pin net} pairs for reconnect_macro_clocks.
proc disconnect_macro_clocks {pin_names} {
  set taken {}
  set gated 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $pin_names {
      set term [$inst findITerm $name]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        continue
      }
      if {[driven_by_gate [$term getNet]]} {
        incr gated
        continue
      }
      lappend taken [list $term [$term getNet]]
      $term disconnect
    }
  }
  puts "took [llength $taken] macro clock pins off their nets, left $gated behind their clock gates"
  return $taken
}

# Tell whether a clock gate drives a net.
proc driven_by_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Give each macro a buffer of its own beside its clock pins, driven from the net above
# the nearest leaf of its own tree and of that leaf's size, so that the macro is clocked
# with the registers around it and those registers keep their load.
proc reconnect_macro_clocks {taken} {
  set block [ord::get_db_block]
  set by_macro {}
  foreach pair $taken {
    lassign $pair term root
    dict lappend by_macro [[$term getInst] getName] $pair
  }
  set leaves_of {}
  set index 0
  dict for {macro pairs} $by_macro {
    lassign [lindex $pairs 0] term root
    if {![dict exists $leaves_of $root]} {
      dict set leaves_of $root [clock_leaf_nets $root]
    }
    lassign [box_centre [$term getBBox]] pin_x pin_y
    set best ""
    set best_distance -1
    foreach {net x y} [dict get $leaves_of $root] {
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set driver [lindex [lmap item [$best getITerms] {expr {[$item isOutputSignal] ? $item : [continue]}}] 0]
    set leaf_buffer [$driver getInst]
    set above [lindex [lmap item [$leaf_buffer getITerms] {expr {[$item isInputSignal] ? [$item getNet] : [continue]}}] 0]
    if {$best eq $root || $above eq ""} {
      foreach pair $pairs {
        [lindex $pair 0] connect [lindex $pair 1]
      }
      continue
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_$index"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [lindex [lmap item [$buffer getITerms] {expr {[$item isInputSignal] ? $item : [continue]}}] 0] connect $above
    [lindex [lmap item [$buffer getITerms] {expr {[$item isOutputSignal] ? $item : [continue]}}] 0] connect $net
    foreach pair $pairs {
      [lindex $pair 0] connect $net
    }
    incr index
  }
  puts "put [llength $taken] macro clock pins back on their trees, behind $index buffers of their own"
}

# Nets of the tree below a clock net that drive register clock pins, each with the
# place of its driver: {net x y ...}. The net itself is one when it has no tree.
proc clock_leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set driver_box ""
      set sinks 0
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$term isOutputSignal]} {
          set driver_box [$inst getBBox]
          continue
        }
        if {![$term isInputSignal] || [$master isBlock]} {
          continue
        }
        if {[regexp {^(BUF|CLKBUF)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "CLK"} {
          incr sinks
        }
      }
      if {$sinks > 0 && $driver_box ne ""} {
        lappend leaves $net {*}[box_centre $driver_box]
      }
    }
    set nets $next
  }
  return $leaves
}

# Give the early and late arrival of a clock's rising edge at a pin at one corner, or
# nothing where that edge does not reach the pin.
proc rising_arrival {pin clock_name corner} {
  set head "($clock_name ^) r "
  with_output_to_variable text {report_arrival {*}[scene_option $corner] -digits 3 $pin}
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return [list $early $late]
  }
  return {}
}

# Arrival of a clock's rising edge at each flop's clock pin (CLK) at one corner, midway
# between early and late, macros and clock gates aside: {pin time ...}.
proc clock_arrivals {clock_name corner} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![string match */CLK [get_full_name $pin]] || [string match ICG* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
      continue
    }
    set times [rising_arrival $pin $clock_name $corner]
    if {[llength $times] == 2} {
      lappend arrivals [get_full_name $pin] [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
    }
  }
  return $arrivals
}

# Write, corner by corner, the insertion delay and skew of a clock at its registers and
# the registers on port paths that stand furthest from the mean arrival.
proc report_clock_figures {clock_name corners file_name} {
  set port_registers {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  set channel [open $file_name w]
  puts $channel [format "%-6s %8s %8s %8s %8s %8s  %s" corner earliest latest mean skew port_off "furthest port register"]
  foreach corner $corners {
    set arrivals [clock_arrivals $clock_name $corner]
    set times [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set port_off 0.0
    set furthest ""
    dict for {pin time} $arrivals {
      set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {[dict exists $port_registers $cell] && abs($time - $mean) > $port_off} {
        set port_off [expr {abs($time - $mean)}]
        set furthest $pin
      }
    }
    set line [format "%-6s %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $corner [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] $mean [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $port_off $furthest]
    puts $channel $line
    puts "clock $clock_name: $line"
  }
  close $channel
}
