# Counter-read ECO timing repair

# Keep the repair on the patch: every frozen instance and every untouched net is held
# for the repair, the flags that the frozen layout had are given back after it.
set held_cells {}
set held_nets {}
set patch_names [dict create]
foreach inst $new_cells {
  dict set patch_names [$inst getName] 1
}
set locked_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
  # Lock them in place as well, since the repair shifts its neighbours aside to place a
  # buffer, whether they are held or not.
  if {![dict exists $patch_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_cells $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "holding [llength $held_cells] cells and [llength $held_nets] nets for the repair"

# slew and load, setup, then hold at both corners, on the placement's estimate
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_placing_again
repair_timing -hold -hold_margin $hold_margin -skip_placing_again

# The cells and nets that the repair left free are the patch's: take them up as new
# cells and touched nets.
set new_cells {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    lappend new_cells $inst
  }
}
foreach net [$block getNets] {
  if {![$net isDoNotTouch]} {
    dict set touched [$net getName] 1
  }
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set repair_cells [lmap inst $new_cells {expr {[dict exists $patch_names [$inst getName]] ? [continue] : $inst}}]
puts "[llength $new_cells] patch cells after the repair, [llength $repair_cells] of them from the repair"

legalize_new_cells $new_cells
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
