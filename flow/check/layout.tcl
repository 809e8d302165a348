# Layout check of a saved database

set database $::env(CHECK_DB)
set report_file $::env(CHECK_REPORT)
set report_lines {}
set listed_limit 20

read_db $database
set block [ord::get_db_block]
puts "layout check of $database"

# Record an item's count and its first offenders.
proc record {item offenders} {
  set count [llength $offenders]
  lappend ::report_lines "$item $count"
  foreach offender [lrange $offenders 0 [expr {$::listed_limit - 1}]] {
    lappend ::report_lines "  $offender"
  }
  puts "layout check: $item $count"
}

# Give a box in microns.
proc microns {box} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [format "(%.3f %.3f) (%.3f %.3f)" {*}[lmap value \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
}

# Run the placement check, whose output names each instance it fails.
set placement_failed [catch {tee -variable placement_output -quiet {check_placement -verbose}} message]
set offenders {}
foreach line [split $placement_output \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match {\[*} $line]} {
    lappend offenders $line
  }
}
if {$placement_failed && $offenders eq {}} {
  lappend offenders "check_placement: $message"
}
record placement $offenders

# Find the macros and partitions that are unplaced, leave the die or overlap another.
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set offenders {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend offenders "[$inst getName] is not placed"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend offenders "[$inst getName] at [microns $box] leaves the die [microns $die]"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [lindex $macros $first]
  set one_box [$one getBBox]
  foreach other [lrange $macros [expr {$first + 1}] end] {
    set other_box [$other getBBox]
    if {[$one_box xMin] < [$other_box xMax] && [$other_box xMin] < [$one_box xMax] &&
        [$one_box yMin] < [$other_box yMax] && [$other_box yMin] < [$one_box yMax]} {
      lappend offenders "[$one getName] at [microns $one_box] overlaps [$other getName] at [microns $other_box]"
    }
  }
}
record macros $offenders
puts "layout check: [llength $macros] macros and partitions"

# Find the supply pins of instances that are on no supply net.
set offenders {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend offenders "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    } elseif {[$net getSigType] ni {POWER GROUND}} {
      lappend offenders "[$inst getName]/[[$iterm getMTerm] getName] is on the signal net [$net getName]"
    }
  }
}
record supply_pins $offenders

# Find the signal nets of two pins or more that have no wire.
set offenders {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend offenders [$net getName]
  }
}
record unrouted_nets $offenders
puts "layout check: $signal_nets signal nets"

# Write the report, which ends with a line of its own so that a cut report fails.
set channel [open $report_file w]
puts $channel "layout check of $database"
foreach line $report_lines {
  puts $channel $line
}
puts $channel "end of layout check"
close $channel
