# Counter-read ECO fill

# The fillers that are gone. The legalizer takes a filler's sites for free, so a filler
# that moved or that a new cell covers is taken out too, and its sites are filled again.
set new_spans [dict create]
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend new_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set displaced 0
foreach inst [$block getInsts] {
  if {![dict exists $fillers_before [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lassign [dict get $fillers_before [$inst getName]] name master x1 y1 x2
  set gone [expr {[$box xMin] != $x1 || [$box yMin] != $y1}]
  if {!$gone && [dict exists $new_spans $y1]} {
    foreach span [dict get $new_spans $y1] {
      if {[lindex $span 0] < $x2 && [lindex $span 1] > $x1} {
        set gone 1
      }
    }
  }
  if {$gone} {
    odb::dbInst_destroy $inst
    incr displaced
    continue
  }
  dict unset fillers_before $name
}
puts "$displaced fillers that new cells displaced or covered were taken out"
set removed_fillers [dict values $fillers_before]
puts "[llength $removed_fillers] fillers were taken out, $removed_count of them in the windows"

# Check that every new cell lies wholly on freed sites, and give how far the patch's
# cells moved from their targets.
set farthest 0
foreach inst $new_cells {
  set box [$inst getBBox]
  set x [$box xMin]
  foreach span [lsort -integer -index 2 [concat $removed_fillers $removed_cells]] {
    lassign $span name master x1 y1 x2
    if {$y1 == [$box yMin] && $x1 <= $x && $x2 > $x} {
      set x $x2
    }
  }
  if {$x < [$box xMax]} {
    error "[$inst getName] is not wholly on freed sites"
  }
  if {[dict exists $target [$inst getName]]} {
    lassign [dict get $target [$inst getName]] x y
    lassign [inst_centre $inst] cx cy
    set farthest [expr {max($farthest, abs($cx - $x) + abs($cy - $y))}]
  }
}
puts [format "patch cells at most %.2f um from their targets" [expr {double($farthest) / $dbu}]]

# Put back each removed filler that no new cell covers, under its own name, and fill the
# rest of the freed sites, the swept gates' too, each gap with the flavour of the filler or
# gate that stood at its start, two-site fillers first.
set taken [dict create]
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set open_spans [dict create]
set restored 0
set dropped_fillers {}
set added_fillers {}
foreach filler $removed_fillers {
  lassign $filler name master x1 y x2 orient status
  set covered 0
  if {[dict exists $taken $y]} {
    foreach cell [dict get $taken $y] {
      lassign $cell c1 c2
      if {$c1 < $x2 && $c2 > $x1} {
        set covered 1
      }
    }
  }
  if {$covered} {
    dict lappend open_spans $y [list $x1 $x2 $master $orient $status]
    lappend dropped_fillers [list $name $master]
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x1 $y
  $inst setPlacementStatus $status
  incr restored
}
foreach cell $removed_cells {
  lassign $cell name master x1 y x2 orient
  dict lappend open_spans $y [list $x1 $x2 $master $orient PLACED]
}
set new_fillers 0
dict for {y spans} $open_spans {
  set cells [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x1 x2 master orient status
    set flavour [lindex [split $master _] end]
    set x $x1
    while {$x < $x2} {
      set blocked ""
      foreach cell $cells {
        lassign $cell c1 c2
        if {$c1 <= $x && $c2 > $x} {
          set blocked $c2
          break
        }
      }
      if {$blocked ne ""} {
        set x $blocked
        continue
      }
      set room [expr {$x2 - $x}]
      foreach cell $cells {
        lassign $cell c1 c2
        if {$c1 > $x && $c1 < $x2} {
          set room [expr {min($room, $c1 - $x)}]
        }
      }
      set name [expr {$room >= 2 * $site_width ? "FILLER_ASAP7_75t_$flavour" : "FILLERxp5_ASAP7_75t_$flavour"}]
      set filler [odb::dbInst_create $block [$db findMaster $name] ${eco_prefix}_filler_$new_fillers]
      $filler setOrient $orient
      $filler setLocation $x $y
      $filler setPlacementStatus $status
      incr x [[$filler getMaster] getWidth]
      lappend added_fillers [list [$filler getName] $name]
      incr new_fillers
    }
  }
}
global_connect
puts "took out [llength $removed_fillers] fillers, put back $restored of them and $new_fillers new ones"

# List the sites that the stage refilled, so that the rule deck's windows over them can
# be counted.
set channel [open [file join $::env(FLOW_DIR) reports refilled_sites.txt] w]
foreach span [concat $removed_fillers $removed_cells] {
  lassign $span name master x1 y x2
  puts $channel [format "%s %s %.3f %.3f %.3f" $name $master [expr {double($x1) / $dbu}] \
    [expr {double($y) / $dbu}] [expr {double($x2) / $dbu}]]
}
close $channel
check_placement -verbose
