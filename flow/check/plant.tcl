# Planted faults in a copy of a saved database

set fault $::env(CHECK_FAULT)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Give the first instance of a logic cell, taps and fillers apart.
proc first_logic_cell {} {
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
      return $inst
    }
  }
  error "no logic cell in [$::block getName]"
}

switch $fault {
  unplaced {
    set inst [first_logic_cell]
    $inst setPlacementStatus UNPLACED
    puts "plant: [$inst getName] unplaced"
  }
  open_supply {
    set inst [first_logic_cell]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        puts "plant: [$inst getName]/[[$iterm getMTerm] getName] taken off its supply"
        break
      }
    }
  }
  macro_overlap {
    set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] {}]
    set first [lindex $macros 0]
    set second [lindex $macros 1]
    $second setPlacementStatus PLACED
    $second setLocation {*}[$first getLocation]
    puts "plant: [$second getName] moved onto [$first getName]"
  }
  unrouted {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
        odb::dbWire_destroy [$net getWire]
        puts "plant: wires of [$net getName] removed"
        break
      }
    }
  }
  default {
    error "unknown fault $fault"
  }
}
write_db $::env(CHECK_BAD_DB)
