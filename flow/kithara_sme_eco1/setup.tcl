# Counter-read ECO settings

source [file join [file dirname [info script]] .. kithara_sme setup.tcl]

# the frozen top's routed layout, which the ECO starts from
set frozen_dir $::env(ECO_FROZEN_DIR)
set eco_prefix eco1

# The new capture registers hang on a leaf of their own, driven from the net above the
# leaf that clocks most of these counter registers.
set counter_pattern {u_regs.*_count\[*}

# Fillers go only in a window around each new cell's place. The window grows by this
# factor until the freed rows hold the new cells this many times over.
set window_width 4.0
set window_rows 3
set window_growth 1.5
set window_room 3.0

# Setup margin of the repair on the placement's estimate, which the routed and extracted
# patch paths came out worse than.
set eco_setup_margin 80.0

# Buffers between the changed registers and their clock leaf. Flat timing reads the
# patch path about 18 ps tighter than the stage does, so one buffer is not enough.
set eco_late_stages 2

# Route again the nets whose lower wires pass this close to a new cell, in um, as well as
# those that cross it: a held wire that ends beside a new cell's pin broke M2's
# end-of-line rules there, and the router cannot move a held wire.
set crossing_halo 0.1

# Rounds of rerouting the nets of violations that the detailed route leaves.
set reroute_passes 2

# Each frozen scan enable net takes at most this many of the new registers.
set enable_loads 5

# Nets with more pins than this pull no new cell towards their pins.
set pull_fanout 24

# Open the frozen layout with the wire values and the functional constraints. The wires
# are estimated from the placement before the constraints are read, so that the port
# budgets count from the register nearest the mean clock arrival on the estimate.
proc open_frozen {} {
  read_db [file join $::frozen_dir final.odb]
  set ::clock_tree_built 1
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  estimate_parasitics -placement
  read_sdc constraints/$::design.func.sdc
}

# Give the driver of a net, or NULL.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Give the input pins that a net drives.
proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Give an instance's centre in database units.
proc inst_centre {inst} {
  return [box_centre [$inst getBBox]]
}

# Legalize the given cells with every other placed instance locked, then give those back
# their status, so that only the given cells move.
proc legalize_new_cells {cells} {
  set moving [dict create]
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "legalized [llength $cells] new cells with [llength $locked] placed cells locked"
}
