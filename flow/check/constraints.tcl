# Constraint check of one mode on a saved database

source [file join [file dirname [info script]] .. $::env(FLOW_BLOCK) setup.tcl]
set mode $::env(FLOW_MODE)
set sdc $::env(CHECK_SDC)
set report_file $::env(CHECK_REPORT)
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
puts "constraint check of $mode on $::env(CHECK_DB) with $sdc"

# Read the constraints, and keep apart the warnings of objects that are not found.
set read_failed [catch {tee -variable read_output -quiet [list read_sdc $sdc]} message]
set unmatched {}
set other_warnings {}
foreach line [split $read_output \n] {
  if {[regexp {^\[ERROR } $line] || [regexp {^\[WARNING .* not found} $line]} {
    lappend unmatched $line
  } elseif {[regexp {^\[WARNING } $line]} {
    lappend other_warnings $line
  }
}
if {$read_failed} {
  lappend unmatched "read_sdc stopped: $message"
}

# Look for gaps: unconstrained endpoints, inputs and outputs without a delay, unclocked
# registers, loops. Each finding is a count line with the objects below it.
tee -variable setup_output -quiet {check_setup -verbose}
set gaps 0
set gap_lines {}
set in_finding 0
foreach line [split $setup_output \n] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) } $line -> count]} {
    incr gaps $count
    lappend gap_lines $line
    set in_finding 1
  } elseif {!$in_finding} {
    incr gaps
    lappend gap_lines "unread line: $line"
  } else {
    lappend gap_lines "  $line"
  }
}

# Write the report, which ends with a line of its own so that a cut report fails.
set channel [open $report_file w]
puts $channel "constraint check of $mode with $sdc"
puts $channel "unmatched [llength $unmatched]"
foreach line $unmatched {
  puts $channel "  $line"
}
puts $channel "other_warnings [llength $other_warnings]"
foreach line $other_warnings {
  puts $channel "  $line"
}
puts $channel "unconstrained $gaps"
foreach line $gap_lines {
  puts $channel "  $line"
}
puts $channel "end of constraint check"
close $channel
puts "constraint check: unmatched [llength $unmatched], unconstrained $gaps"
