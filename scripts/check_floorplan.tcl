# Partition floorplan and scan check

set failures 0
proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

# settings of the flow
set settings_file flow/ksme_chain/setup.tcl
set settings [read [open $settings_file]]
foreach name {core_sites core_rows core_margin macro_halo signal_layers clock_layers pin_layers} {
  if {![regexp -line "^set $name (.+)$" $settings -> value]} {
    puts "FAIL  settings: $name is not set in $settings_file"
    exit 1
  }
  set $name [string trim $value "{}"]
}
# The final layout holds 63% of the frozen core. A placement may lie up to 3 points
# below, since the clock tree and hold repair add about 1.5 points after it.
set utilization 0.63
set utilization_tolerance 0.03
set frozen_core {179.28 146.34}
set top_layer M6

# placed design
set def_file $::env(CHECK_DEF)
puts "checking $def_file against $settings_file"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {round($core_margin * $dbu)}]
set core_left [expr {[$die xMin] + $margin}]
set core_right [expr {[$die xMax] - $margin}]
set core_width [expr {double($core_right - $core_left)}]
set core_height [expr {double([$die dy] - 2 * $margin)}]

# outline: the frozen core, in whole sites and rows
set site_width 0.054
set row_height 0.27
set set_core [list [expr {$core_sites * $site_width}] [expr {$core_rows * $row_height}]]
set laid_core [list [expr {$core_width / $dbu}] [expr {$core_height / $dbu}]]
set outline_ok 1
foreach laid $laid_core planned $set_core frozen $frozen_core {
  if {abs($laid - $planned) > 0.001 || abs($laid - $frozen) > 0.001} {
    set outline_ok 0
  }
}
check outline $outline_ok [format "core %.3f x %.3f um, set %.3f x %.3f um, frozen %.2f x %.2f um" \
  {*}$laid_core {*}$set_core {*}$frozen_core]

# utilization of cells, taps and macros over the core
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core_area [expr {$core_width * $core_height}]
set placed [expr {$used / $core_area}]
check utilization [expr {abs($placed - $utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of a %.1f x %.1f um core (target %.0f%%, tolerance %.0f points)" \
    [expr {100 * $placed}] [expr {$core_width / $dbu}] [expr {$core_height / $dbu}] \
    [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]

# halos: no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
check halos [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# pin channels: a placement blockage covers each gap between facing LTF and twiddle banks
set rams {}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
    lappend rams [list [[$macro getBBox] xMin] $macro]
  }
}
set rams [lsort -integer -index 0 $rams]
set channels 0
set covered 0
for {set index 1} {$index < [llength $rams]} {incr index} {
  set left [[lindex $rams [expr {$index - 1}] 1] getBBox]
  set right [[lindex $rams $index 1] getBBox]
  if {[$right xMin] <= [$left xMax]} {
    continue
  }
  incr channels
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$left xMax] && [$box xMax] >= [$right xMin] &&
        [$box yMin] <= [$left yMin] && [$box yMax] >= [$left yMax]} {
      incr covered
      break
    }
  }
}
check keep-outs [expr {$channels == 2 && $covered == 2}] "$covered of $channels pin channels under a placement blockage (2 expected)"

# macro orientations: LTF0 R0, LTF1 MY, twiddle R0, LTF2 MY, LTF3 MY from west to east
set found {}
foreach entry $rams {
  set macro [lindex $entry 1]
  lappend found [expr {[string match *twiddle* [$macro getName]] ? "twiddle" : "ltf"}]:[$macro getOrient]
}
set wanted {ltf:R0 ltf:MY twiddle:R0 ltf:MY ltf:MY}
check ram-orientation [expr {$found eq $wanted}] "west to east $found (wanted $wanted)"

# engine banks: engine 0 on the west edge facing east (MY), engine 1 on the east edge (R0)
set wrong {}
set banks 0
foreach macro $macros {
  if {[[$macro getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  incr banks
  set box [$macro getBBox]
  if {[regexp {engine\\?\[0} [$macro getName]]} {
    set ok [expr {[$box xMin] == $core_left && [$macro getOrient] eq "MY"}]
  } else {
    set ok [expr {[$box xMax] == $core_right && [$macro getOrient] eq "R0"}]
  }
  if {!$ok} {
    lappend wrong [$macro getName]
  }
}
check bank-columns [expr {$banks == 8 && [llength $wrong] == 0}] "$banks banks, misplaced: [expr {[llength $wrong] ? $wrong : "none"}]"

# pins: every signal pin on the north edge on M4 or M6, clk at the middle. A pin stands
# one track below the highest, so its top lies up to two M6 pitches (0.256 um) below the
# edge, as the tracks fall against the outline.
set edge_reach 0.256
set off_edge {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend off_edge "[$bterm getName] (unplaced)"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers || [$die yMax] - [$box yMax] > $edge_reach * $dbu} {
        lappend off_edge "[$bterm getName] ($layer at y [expr {double([$box yMax]) / $dbu}])"
      }
    }
  }
}
check pins [expr {[llength $off_edge] == 0}] "$signal_pins signal pins, [llength $off_edge] off the north edge or off $pin_layers [lrange $off_edge 0 4]"
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
check clock-pin [expr {$clock_offset < 1.0}] [format "clk %.2f um from the middle of the north edge" $clock_offset]

# routing layers: the flow's range inside M1 to M6, and no shape above M6
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set layer_ranges_ok 1
foreach range [list $signal_layers $clock_layers] {
  foreach layer [split $range -] {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < 1 || $level > $top_level} {
      set layer_ranges_ok 0
    }
  }
}
proc box_layer {box} {
  if {![$box isVia]} {
    return [$box getTechLayer]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [$via getTopLayer]
}
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[[box_layer $box] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
check routing-layers [expr {$layer_ranges_ok && $high_shapes == 0}] \
  "signals $signal_layers, clocks $clock_layers, $high_shapes supply or pin shapes above $top_layer"

# scan: every flip-flop is a scan flip-flop, and the clock gates are kept
set scan_flops 0
set plain_flops {}
set clock_gates 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain_flops [$inst getName]
  } elseif {[string match ICG* $name]} {
    incr clock_gates
  }
}
check scan-flops [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flip-flops, [llength $plain_flops] others [lrange $plain_flops 0 4], $clock_gates clock gates"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
