# Kithara-SME top power grid

source [file join [file dirname [info script]] setup.tcl]
open_stage floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails in the spine's rows
define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid top -layers {M1 M2}

# Find the middle of the partitions' supply pins. The drop analysis feeds a hardened
# block's current into the middle of each of its pin shapes, here halfway along every M6
# strap, so the M7 pairs and the bump columns are laid over that line.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc supply_pin_middle {name net} {
  global block dbu
  set inst [$block findInst $name]
  set middles {}
  foreach pin [[[$inst findITerm $net] getMTerm] getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {[$inst getOrient] in {MY R180}} {
          set middle [expr {[[$inst getMaster] getWidth] - $middle}]
        }
        lappend middles [expr {([[$inst getBBox] xMin] + $middle) / $dbu}]
      }
    }
  }
  if {[llength $middles] == 0} {
    error "$name has no M6 pin shape on $net"
  }
  return [lindex [lsort -real -unique $middles] 0]
}
set west_middle [supply_pin_middle u_chain0 VDD]
set east_middle [supply_pin_middle u_chain2 VDD]
foreach name {u_chain0 u_chain1 u_chain2 u_chain3} {
  foreach net {VDD VSS} {
    set middle [supply_pin_middle $name $net]
    if {abs($middle - $west_middle) > 0.01 && abs($middle - $east_middle) > 0.01} {
      error "$name's $net pins have their middle at $middle, off both partition columns"
    }
  }
}
puts [format "partition pin middles at %.3f and %.3f um" $west_middle $east_middle]

# Lay the M7 pairs over the whole die, where they join the rails, the partitions' M6
# straps and the banks' M4 pins. The pitch divides the distance between the two
# columns' middles, so that a pair straddles each. Space the V6 cuts to 78 nm, because
# the default arrays break the V6 spacing rule.
set m7_pitch [expr {($east_middle - $west_middle) / round(($east_middle - $west_middle) / $m7_pitch)}]
set m7_pitch [expr {round($m7_pitch * $dbu) / double($dbu)}]
set m7_first [expr {$west_middle - ($m7_pair_spacing + $m7_width) / 2}]
set m7_offset [expr {$m7_first - $m7_pitch * floor($m7_first / $m7_pitch)}]
puts [format "M7 pairs %.4f um apart from %.4f um" $m7_pitch $m7_offset]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_pair_spacing \
  -pitch $m7_pitch -offset $m7_offset -starts_with POWER
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078

# M8 and M9 mesh, with each net's M9 straps under its bump columns
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions' M6 straps to the M7 straps above them
define_pdn_grid -name partitions -macro -cells ksme_chain
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# CSI banks' M4 pins to the M7 straps above them
define_pdn_grid -name banks -macro -cells fakeram_256x64
add_pdn_connect -grid banks -layers {M4 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Write the bumps as feed points for the drop analysis: one bump of each net every
# bump_pitch in both directions, the two nets' rows half a pitch apart. The columns
# stand as near both partition columns' middles as the pitch allows, VSS half an M9
# pitch east of VDD, so that each pad covers three straps of its net. Each bump is a pad
# of bump_pad that joins every M9 strap of its net whose centre lies under it, at three
# points along each strap, where the strap reaches.
set die_box [$block getDieArea]
set die_width [expr {double([$die_box xMax]) / $dbu}]
set die_height [expr {double([$die_box yMax]) / $dbu}]
set column_span [expr {$bump_pitch * round(($east_middle - $west_middle) / $bump_pitch)}]
set first_column [expr {$west_middle - ($column_span - ($east_middle - $west_middle)) / 2}]
set first_column [expr {$first_column - $bump_pitch * floor($first_column / $bump_pitch)}]
puts [format "bump columns from %.3f um" $first_column]
set sources [open [file join $::env(FLOW_DIR) power_sources.toml] w]
puts $sources "# Written by flow/kithara_sme/power.tcl: bumps as feed points on the M9 straps"
foreach net {VDD VSS} row_shift [list 0.0 [expr {$bump_pitch / 2}]] {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  set bumps 0
  set points {}
  for {set column [expr {$first_column + ($net eq "VSS" ? $m9_pitch / 2 : 0.0)}]} {$column < $die_width} {set column [expr {$column + $bump_pitch}]} {
    for {set y [expr {$bump_pitch / 4 + $row_shift}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      set joined 0
      foreach strap [lsort -real -index 0 $straps] {
        lassign $strap x bottom top
        if {abs($x - $column) > $bump_pad / 2} {
          continue
        }
        foreach offset {-6.0 0.0 6.0} {
          if {$y + $offset >= $bottom && $y + $offset <= $top} {
            lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
            set joined 1
          }
        }
      }
      incr bumps $joined
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "$bumps bumps with [llength $points] feed points on $net"
}
close $sources

save_stage power
