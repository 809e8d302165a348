# Counter-read ECO on the routed top

source [file join [file dirname [info script]] setup.tcl]
open_frozen
report_port_references eco
set reports [file join $::env(FLOW_DIR) reports]
set started [clock seconds]

# Time each step of the session.
proc step_done {name} {
  set now [clock seconds]
  puts "step $name [expr {$now - $::step_start}] s"
  set channel [open [file join $::env(FLOW_DIR) logs steps.txt] a]
  puts $channel "$name [expr {$now - $::step_start}] s"
  close $channel
  set ::step_start $now
}
file delete [file join $::env(FLOW_DIR) logs steps.txt]
set step_start $started

# Open an incremental routing session that the edits below update.
global_route -start_incremental
step_done open

source [file join [file dirname [info script]] logic.tcl]
step_done logic
source [file join [file dirname [info script]] clock.tcl]
step_done clock
source [file join [file dirname [info script]] place.tcl]
step_done place
source [file join [file dirname [info script]] scan.tcl]
step_done scan
source [file join [file dirname [info script]] repair.tcl]
step_done repair
source [file join [file dirname [info script]] fill.tcl]
step_done fill

# Route again the nets whose pins changed, and the nets whose wires on the lower layers
# cross a new cell, which would shut in its pins: take their wires off and let the
# incremental session route them globally, then in detail.
set pin_layers {M1 M2 M3}
set halo [expr {round($crossing_halo * $dbu)}]
set cell_boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend cell_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set reach [list [tcl::mathfunc::min {*}[lmap box $cell_boxes {lindex $box 0}]] \
  [tcl::mathfunc::min {*}[lmap box $cell_boxes {lindex $box 1}]] \
  [tcl::mathfunc::max {*}[lmap box $cell_boxes {lindex $box 2}]] \
  [tcl::mathfunc::max {*}[lmap box $cell_boxes {lindex $box 3}]]]
# The H-tree's nets and the nets into the partitions keep their wires even where they
# cross a new cell: the router takes the new pins around them.
proc keeps_wires {net} {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "htree_rule"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "ksme_chain"} {
      return 1
    }
  }
  return 0
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set crossing {}
set kept_crossing {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set box [$wire getBBox]
  if {[$box xMax] <= [lindex $reach 0] || [$box xMin] >= [lindex $reach 2] ||
      [$box yMax] <= [lindex $reach 1] || [$box yMin] >= [lindex $reach 3]} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni $pin_layers} {
      continue
    }
    set hit 0
    foreach cell $cell_boxes {
      lassign $cell x1 y1 x2 y2
      if {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2} {
        set hit 1
        break
      }
    }
    if {$hit} {
      if {[keeps_wires $net]} {
        lappend kept_crossing [$net getName]
      } else {
        lappend crossing [$net getName]
        dict set touched [$net getName] 1
      }
      break
    }
  }
}
puts "[llength $crossing] nets cross the new cells on [join $pin_layers {, }], and\
  [llength $kept_crossing] held nets keep their wires over them: [join $kept_crossing]"

set touched_nets {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lappend touched_nets $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open [file join $::env(FLOW_DIR) touched_nets.txt] w]
puts $channel [join $touched_nets \n]
close $channel
set channel [open [file join $::env(FLOW_DIR) crossing_nets.txt] w]
puts $channel [join $crossing \n]
close $channel
puts "[llength $touched_nets] nets to route again"

# Hold the wires of every other net, since the router moves neighbours to make way:
# give each net a special copy of its shapes and take its own wire off until the
# touched nets are routed, then give it its wire back.
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set copy [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $copy $via $x $y NONE
    } else {
      odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $net setSpecial
  $wire detach
  lappend held [list $net $wire $copy]
}
puts "holding the wires of [llength $held] nets"

# Keep the routed nets off the tracks beside the clock tree's wires on M4 to M7 in a
# first pass, then take the blockages away and let a second pass mend what they left.
# On the next track, rerouted nets had added up to 4 fF to the tree's upper nets, and
# so moved every register's clock arrival, and the port budgets that count from their
# mean, by 2.5 to 7 ps at SS.
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK" || [regexp {^(clk|clknet_|htree_)} [$net getName]]} {
    return 1
  }
  set driver [net_driver $net]
  return [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
}
set keepout_layers {M4 M5 M6 M7}
set keepouts {}
foreach entry $held {
  lassign $entry net wire copy
  if {![is_clock_net $net]} {
    continue
  }
  foreach box [$copy getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ni $keepout_layers} {
      continue
    }
    set layer [$box getTechLayer]
    set pitch [$layer getPitch]
    lappend keepouts [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $pitch}] \
      [expr {[$box yMin] - $pitch}] [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
  }
}
puts "keeping routes off the clock tree's wires with [llength $keepouts] blockages"
step_done hold

global_route -end_incremental
step_done global_route
detailed_route -output_drc [file join $reports route_drc_keepout.rpt] -droute_end_iter $route_iterations -verbose 1
step_done detailed_route_keepout
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
detailed_route -output_drc [file join $reports route_drc.rpt] -droute_end_iter $route_iterations -verbose 1
step_done detailed_route

# Route the nets of any violation that is left again from their guides. A held net has
# no wire of its own here, so only the touched net of a pair is rerouted.
for {set pass 0} {$pass < $reroute_passes} {incr pass} {
  set channel [open [file join $reports route_drc.rpt]]
  set report [read $channel]
  close $channel
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} $report]]
  if {[llength $names] == 0} {
    break
  }
  set rerouted 0
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "rerouting $rerouted nets of the violations left, pass [expr {$pass + 1}]"
  if {$rerouted == 0} {
    break
  }
  detailed_route -output_drc [file join $reports route_drc.rpt] -droute_end_iter $route_iterations -verbose 1
  step_done reroute_$pass
}

# Give every held net its own wire back.
foreach entry $held {
  lassign $entry net wire copy
  odb::dbSWire_destroy $copy
  $net clearSpecial
  $wire attach $net
}
step_done release
check_antennas -report_file [file join $reports antenna.rpt]

# the cells the ECO added and removed
set channel [open [file join $reports eco_cells.txt] w]
foreach inst $new_cells {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach cell $removed_cells {
  puts $channel "removed [join [lrange $cell 0 1]]"
}
foreach filler $added_fillers {
  puts $channel "added [join $filler]"
}
foreach filler $dropped_fillers {
  puts $channel "removed [join $filler]"
}
foreach name $changed_registers {
  puts $channel "reconnected $name D"
}
puts $channel "reconnected [$after getName] SI"
close $channel

# the ECO's database, DEF and netlist without fillers
write_db [file join $::env(FLOW_DIR) final.odb]
write_def [file join $::env(FLOW_DIR) final.def]
write_verilog -remove_cells $fill_cells [file join $::env(FLOW_DIR) final.v]
step_done write
puts "ECO done in [expr {[clock seconds] - $started}] s"
