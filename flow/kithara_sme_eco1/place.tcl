# Counter-read ECO placement

set dbu [[$db getTech] getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Give each new cell a target at the mean place of the pins it shares a net with, the
# other new cells' targets included, and the clock buffer the mean of its registers.
set target [dict create]
foreach inst $new_cells {
  dict set target [$inst getName] {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $pull_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $target $name]} {
          if {[llength [dict get $target $name]] == 0} {
            continue
          }
          lassign [dict get $target $name] x y
        } else {
          lassign [inst_centre $neighbour] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set target [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
# No new leaf carries more registers than the counters' leaf, whose driver's size the
# new leaf's buffer has: more would slow its clock edge and its arrival. Where there are
# more, sort the new registers along the axis on which their targets spread most and cut
# them into runs of equal size. The first run stays on the new leaf, and each other run
# hangs on a buffer of its own, of the same size and fed from the same net. Each buffer's
# target is the mean of its registers'.
set leaf_count [expr {int(ceil(double([llength $new_registers]) / $leaf_sinks))}]
set run_length [expr {int(ceil(double([llength $new_registers]) / $leaf_count))}]
set spread {}
foreach axis {0 1} {
  set values [lmap name $new_registers {lindex [dict get $target $name] $axis}]
  lappend spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
set axis [expr {[lindex $spread 1] > [lindex $spread 0] ? 1 : 0}]
set sorted [lsort -real -index $axis [lmap name $new_registers {concat [dict get $target $name] [list $name]}]]
set clock_leaves {}
for {set run 0} {$run < $leaf_count} {incr run} {
  set names [lmap item [lrange $sorted [expr {$run * $run_length}] [expr {($run + 1) * $run_length - 1}]] {lindex $item 2}]
  if {$run == 0} {
    set buffer $clock_buffer
  } else {
    set buffer [odb::dbInst_create $block [$clock_buffer getMaster] clkbuf_${eco_prefix}_leaf$run]
    set net [odb::dbNet_create $block clknet_${eco_prefix}_leaf$run]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $net
    foreach name $names {
      set iterm [[$block findInst $name] findITerm CLK]
      $iterm disconnect
      $iterm connect $net
    }
    touch $net
    lappend new_cells $buffer
  }
  set xs [lmap name $names {lindex [dict get $target $name] 0}]
  set ys [lmap name $names {lindex [dict get $target $name] 1}]
  dict set target [$buffer getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  lappend clock_leaves [list $buffer $names]
  puts "clock leaf [[[$buffer findITerm Y] getNet] getName]: [llength $names] new registers, driven by [$buffer getName]"
}
foreach late $late_buffers {
  lassign $late buffer registers
  set xs [lmap inst $registers {lindex [inst_centre $inst] 0}]
  set ys [lmap inst $registers {lindex [inst_centre $inst] 1}]
  dict set target [$buffer getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
dict for {name place} $target {
  if {[llength $place] == 0} {
    error "no target for $name"
  }
}

# Note every filler first: the windows, the repair and the legalizer may each take some
# out, and the fill step puts back or replaces all that are gone.
set fill_masters [lmap name $fill_cells {$db findMaster $name}]
set fillers_before [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [$inst getMaster]] >= 0} {
    set box [$inst getBBox]
    dict set fillers_before [$inst getName] [list [$inst getName] [[$inst getMaster] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$inst getOrient] [$inst getPlacementStatus]]
  }
}

# Take out the fillers in a window around each target, and widen the windows until the
# freed sites hold the new cells window_room times over.
set new_area 0
foreach inst $new_cells {
  set master [$inst getMaster]
  incr new_area [expr {[$master getWidth] * [$master getHeight]}]
}
set removed_count 0
set freed_area 0
set half_width [expr {round($window_width * $dbu / 2)}]
set half_height [expr {$window_rows * $row_height / 2}]
while {$freed_area < $window_room * $new_area} {
  set windows {}
  dict for {name place} $target {
    lassign $place x y
    lappend windows [list [expr {$x - $half_width}] [expr {$y - $half_height}] \
      [expr {$x + $half_width}] [expr {$y + $half_height}]]
  }
  set reach [list [tcl::mathfunc::min {*}[lmap window $windows {lindex $window 0}]] \
    [tcl::mathfunc::min {*}[lmap window $windows {lindex $window 1}]] \
    [tcl::mathfunc::max {*}[lmap window $windows {lindex $window 2}]] \
    [tcl::mathfunc::max {*}[lmap window $windows {lindex $window 3}]]]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= [lindex $reach 0] || [$box xMin] >= [lindex $reach 2] ||
        [$box yMax] <= [lindex $reach 1] || [$box yMin] >= [lindex $reach 3] ||
        [lsearch -exact $fill_masters [$inst getMaster]] < 0} {
      continue
    }
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        incr removed_count
        incr freed_area [expr {[$box dx] * [$box dy]}]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  puts [format "windows of %.1f um by %d rows freed %.2f um2 for %.2f um2 of new cells" \
    [expr {2.0 * $half_width / $dbu}] [expr {2 * $half_height / $row_height}] \
    [expr {double($freed_area) / $dbu / $dbu}] [expr {double($new_area) / $dbu / $dbu}]]
  set half_width [expr {round($half_width * $window_growth)}]
  set half_height [expr {$row_height * int(ceil($half_height * $window_growth / $row_height))}]
}

# Legalize the new cells at their targets with every other instance locked.
foreach inst $new_cells {
  lassign [dict get $target [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
legalize_new_cells $new_cells
