# Stage helpers shared by both levels

# Read the technology, cell and macro LEFs and the Liberty of one corner.
proc read_libraries {corner} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach liberty $::env(LIBS_[string toupper $corner]) {
    read_liberty $liberty
  }
}

# Read the LEFs and the Liberty of several corners, each under the corner's name, so that
# repairs and reports see all of them in one session.
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach liberty $::env(LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $liberty
    }
  }
}

# Open the database that an earlier stage saved.
proc open_stage {name} {
  read_db [file join $::env(FLOW_DIR) $name.odb]
}

# Save the stage's database and a DEF of it.
proc save_stage {name} {
  write_db [file join $::env(FLOW_DIR) $name.odb]
  write_def [file join $::env(FLOW_DIR) $name.def]
}

# Source the tool set's own commands for this step, where it has any.
proc run_hook {name} {
  set hook [file join $::env(PNR_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# Write the setup timing, area and design rule summary of a stage.
proc report_stage {name} {
  set file [file join $::env(FLOW_DIR) reports $name.txt]
  puts "report of $name in $file"
  report_worst_slack -max -digits 1 > $file
  report_tns -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  set channel [open $file a]
  puts $channel [cell_summary]
  close $channel
  report_design_area >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $file
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  puts [cell_summary]
}

# Count the standard cells (taps and fillers apart), their area and their threshold
# flavours.
proc cell_summary {} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set taps 0
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      incr taps
      continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_([A-Z]+)$} [$master getName] -> flavour] && [dict exists $flavours $flavour]} {
      dict incr flavours $flavour
    }
  }
  return [format "cells %d (%.0f um2), taps %d, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells $area $taps \
    [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100.0 * [dict get $flavours R] / $cells}] \
    [expr {100.0 * [dict get $flavours SL] / $cells}]]
}

# Give the corners of the session; a session of one corner has the default one.
proc session_corners {} {
  if {[info exists ::env(FLOW_CORNERS)] && [llength $::env(FLOW_CORNERS)] > 1} {
    return $::env(FLOW_CORNERS)
  }
  return default
}

# Give the option that names a corner to a timing command, none for the default corner.
proc scene_option {corner} {
  return [expr {$corner eq "default" ? {} : [list -scene $corner]}]
}

# Give the port delays as the session applied them, one line each, from the constraints
# written back.
proc port_delay_lines {} {
  set written [file join $::env(FLOW_DIR) reports port_delays.sdc]
  write_sdc -digits 1 $written
  set channel [open $written]
  set lines [lsearch -all -inline -regexp [split [read $channel] \n] {^set_(in|out)put_delay }]
  close $channel
  file delete $written
  return $lines
}

# Report the register that each clock's port budgets count from, as the constraints just
# read resolved it, with its rising clock arrival and the mean arrival at the registers at
# each corner, in the log and in reports/port_references_NAME.txt.
proc report_port_references {name} {
  set references [dict create]
  foreach line [port_delay_lines] {
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
      continue
    }
    set pin ""
    regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin
    dict set references $clock $pin 1
  }
  set report [open [file join $::env(FLOW_DIR) reports port_references_$name.txt] w]
  puts $report [format "%-9s %-7s %9s %9s %9s  %s" clock corner early late mean register]
  dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
      if {$pin eq ""} {
        set line [format "%-9s %-7s %9s %9s %9s  %s" $clock - - - - "the clock's edge (no tree)"]
        puts $report $line
        puts "port references: $line"
        continue
      }
      foreach corner [session_corners] {
        set times [rising_arrival [get_pins $pin] $clock $corner]
        if {[llength $times] != 2} {
          set times {- -}
        } else {
          set times [lmap time $times {format %.1f $time}]
        }
        set mean [expr {$corner eq "default" ? [mean_clock_arrival $clock] : [mean_clock_arrival $clock $corner]}]
        set line [format "%-9s %-7s %9s %9s %9.1f  %s" $clock $corner {*}$times $mean $pin]
        puts $report $line
        puts "port references: $line"
      }
    }
  }
  close $report
}

# Report the scan enable's worst paths at each corner, to all its ends and to each group
# of ends given as label and pins or clocks: the setup and hold slack, the delay from the
# port to the setup path's end, and the settling time, which is how long before a clock
# edge, as the port budgets count it, scan_en must have switched at the port (the
# period less the input delay and the setup slack). A path into another clock's domain
# is held to the crossing's bound instead, so it has no settling time.
proc report_scan_enable {file {groups {}}} {
  set port [get_ports scan_en]
  set input_delay ""
  foreach line [port_delay_lines] {
    if {[regexp {^set_input_delay (\S+) .*-max .*\[get_ports \{scan_en\}\]$} $line -> delay]} {
      set input_delay $delay
    }
  }
  if {$input_delay eq ""} {
    error "scan_en has no maximum input delay"
  }
  set channel [open $file w]
  puts $channel "scan_en, input delay $input_delay"
  puts $channel [format "%-7s %-10s %8s %8s %8s %8s  %s" corner ends setup hold delay settling "setup end; hold end"]
  foreach corner [session_corners] {
    foreach {label pins} [concat all {{}} $groups] {
      set ends [expr {$pins eq "" ? {} : [list -to $pins]}]
      set setup [lindex [find_timing_paths -from $port {*}$ends -path_delay max -sort_by_slack {*}[scene_option $corner]] 0]
      set hold [lindex [find_timing_paths -from $port {*}$ends -path_delay min -sort_by_slack {*}[scene_option $corner]] 0]
      if {$setup eq ""} {
        set line [format "%-7s %-10s no timed path" $corner $label]
      } else {
        set points [get_property $setup points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set capture [get_property $setup endpoint_clock]
        set slack [get_property $setup slack]
        set settling -
        if {[get_property $capture name] eq [get_property [get_property $setup startpoint_clock] name]} {
          set settling [format %.1f [expr {[get_property $capture period] - $input_delay - $slack}]]
        }
        set hold_slack -
        set hold_end -
        if {$hold ne ""} {
          set hold_slack [format %.1f [get_property $hold slack]]
          set hold_end [get_full_name [get_property $hold endpoint]]
        }
        set line [format "%-7s %-10s %8.1f %8s %8.1f %8s  %s; %s" $corner $label $slack $hold_slack $delay \
          $settling [get_full_name [get_property $setup endpoint]] $hold_end]
      }
      puts $channel $line
      puts "scan_en: $line"
    }
  }
  close $channel
}
