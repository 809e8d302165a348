# Hand-off read-back of one level

set design $::env(FLOW_BLOCK)
set handoff_dir $::env(HANDOFF_DIR)
set report_file [file join $handoff_dir readback.txt]
set corners {ss tt ff}
set modes {func shift}
set report_lines {}
set failures 0

# Record one result, and count it when it fails.
proc note {status item text} {
  set line [format "%-5s %-22s %s" $status $item $text]
  lappend ::report_lines $line
  puts "readback: $line"
  if {$status eq "FAIL"} {
    incr ::failures
  }
}

# Run one read, and fail its item with the tool's message when it stops.
proc try_read {item script} {
  if {[catch {uplevel #0 $script} message]} {
    note FAIL $item "not read: [lindex [split $message \n] 0]"
    return 0
  }
  return 1
}

# Write the report, and end with 1 when anything failed.
proc finish {} {
  set channel [open $::report_file w]
  puts $channel "hand-off read-back of $::design in $::handoff_dir"
  puts $channel ""
  foreach line $::report_lines {
    puts $channel $line
  }
  puts $channel ""
  puts $channel "$::failures failed"
  close $channel
  puts "readback: $::design: $::failures failed, report in $::report_file"
  exit [expr {$::failures > 0}]
}

# Give the words of an SDC that source or name a file outside the folder.
proc sdc_outside_names {sdc folder} {
  set found {}
  set channel [open $sdc]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set words [regexp -all -inline {[^\s{}"]+} $line]
    if {[lindex $words 0] in {source include read_sdc open exec} || [regexp {\[\s*(file|source|open|exec)\s} $line]} {
      lappend found "line $number: $line"
      continue
    }
    foreach word $words {
      set word [string trim $word {[]}]
      if {[regexp {^(/|~|\.\.?/)} $word] || [regexp {\.(tcl|sdc|lib|lef|spef|v|gz|db|txt)$} $word]} {
        set path [file normalize [file join $folder $word]]
        if {[string first "[file normalize $folder]/" $path] != 0 || ![file exists $path]} {
          lappend found "line $number: $word"
        }
      }
    }
  }
  close $channel
  return $found
}

# Give the nets of the linked block that no pin drives.
proc undriven_nets {} {
  set undriven 0
  foreach net [[ord::get_db_block] getNets] {
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
        break
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        set driven 1
      }
    }
    if {!$driven} {
      incr undriven
    }
  }
  return $undriven
}

# read the kit's technology, cell and macro LEFs, the partition's and the level's own
set lefs [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS) $::env(MACRO_LEFS)]
foreach lef $lefs {
  try_read kit_lef [list read_lef $lef]
}
set handoff_lefs {}
if {[info exists ::env(HANDOFF_PARTITION_DIR)] && $::env(HANDOFF_PARTITION_DIR) ne ""} {
  lappend handoff_lefs [file join $::env(HANDOFF_PARTITION_DIR) ksme_chain.lef]
}
lappend handoff_lefs [file join $handoff_dir $design.lef]
foreach lef $handoff_lefs {
  if {[try_read lef [list read_lef $lef]]} {
    note ok lef "[file tail $lef] read"
  }
}

# read the GDS, and compare its top cell with the level's abstract
set gds_check [list python3 flow/handoff/gds_check.py --gds [file join $handoff_dir $design.gds] \
  --top $design --lef [file join $handoff_dir $design.lef]]
if {[info exists ::env(HANDOFF_PARTITION_DIR)] && $::env(HANDOFF_PARTITION_DIR) ne ""} {
  lappend gds_check --contains ksme_chain
}
if {[catch {exec {*}$gds_check 2>@1} message]} {
  note FAIL gds "$design.gds: [lindex [split $message \n] end]"
} else {
  note ok gds "$design.gds: $message"
}

# read the Liberty of each corner, the kit's first, then the partition's and the level's
foreach corner $corners {
  set libs $::env(LIBS_[string toupper $corner])
  if {[info exists ::env(HANDOFF_PARTITION_DIR)] && $::env(HANDOFF_PARTITION_DIR) ne ""} {
    lappend libs [file join $::env(HANDOFF_PARTITION_DIR) ksme_chain_$corner.lib]
  }
  lappend libs [file join $handoff_dir ${design}_$corner.lib]
  set read_all 1
  foreach lib $libs {
    if {![try_read liberty_$corner [list read_liberty $lib]]} {
      set read_all 0
    }
  }
  if {$read_all} {
    note ok liberty_$corner "[llength $libs] files read, the level's own as [file tail [lindex $libs end]]"
  }
}

# read and link the netlist with supply pins, then the one without
foreach netlist [list $design.pg.v $design.v] {
  set path [file join $handoff_dir $netlist]
  if {[try_read netlist [list read_verilog $path]] && [try_read netlist [list link_design $design]]} {
    set block [ord::get_db_block]
    note ok netlist "$netlist linked: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
  }
}
if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
  note FAIL netlist "no design linked"
  finish
}

# compare the ports of the netlist with the pins of the level's LEF and Liberty
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  note FAIL lef "no macro $design in [file tail [lindex $handoff_lefs end]]"
} else {
  set lef_pins [lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
  }]]
  if {$lef_pins eq $ports} {
    note ok lef "macro $design: [llength $lef_pins] signal pins, the netlist's ports"
  } else {
    note FAIL lef "macro $design: [llength $lef_pins] signal pins against [llength $ports] ports of the netlist"
  }
}
foreach corner $corners {
  set lib_pins [lsort [lmap pin [get_lib_pins -quiet ${design}_$corner/$design/*] {get_name $pin}]]
  if {$lib_pins eq $ports} {
    note ok liberty_$corner "cell $design: [llength $lib_pins] pins, the netlist's ports"
  } else {
    note FAIL liberty_$corner "cell $design: [llength $lib_pins] pins against [llength $ports] ports of the netlist"
  }
}

# Count the nets no pin drives once; they take no parasitics.
set undriven [undriven_nets]

# read each corner's parasitics on a fresh link, so that no file fills another's gaps
foreach corner $corners {
  set spef [file join $handoff_dir ${design}_$corner.spef]
  link_design $design
  set loaded [llength [[ord::get_db_block] getNets]]
  if {![try_read spef_$corner [list read_spef $spef]]} {
    continue
  }
  set file_nets [exec grep -c {^\*D_NET} $spef]
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    note FAIL spef_$corner "the annotation report was not understood"
    continue
  }
  # A driver with no net, or whose net has no other pin, is an unconnected output, which
  # takes no parasitics; any other driver without them is a miss.
  set netless 0
  set unconnected 0
  set missed {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set iterm [[ord::get_db_block] findITerm $name]
      set bterm [[ord::get_db_block] findBTerm $name]
      set net [expr {$iterm ne "NULL" ? [$iterm getNet] : ($bterm ne "NULL" ? [$bterm getNet] : "NULL")}]
      if {$net eq "NULL"} {
        incr netless
      } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        incr unconnected
      } else {
        lappend missed $name
      }
    }
  }
  set annotated [expr {$loaded - $unannotated + $netless - $undriven}]
  set summary "[file tail $spef]: $annotated of $loaded nets annotated ($file_nets in the file), without parasitics $unconnected nets of unconnected outputs and $undriven undriven nets, $netless outputs on no net"
  if {[llength $missed] || $partial > 0 || $netless + $unconnected + [llength $missed] != $unannotated} {
    note FAIL spef_$corner "$summary, [llength $missed] driven nets without parasitics ([join [lrange $missed 0 4] {, }]), $partial in part"
  } else {
    note ok spef_$corner $summary
  }
}

# read each mode's constraints on a fresh link, and check them
foreach mode $modes {
  set sdc [file join $handoff_dir $design.$mode.sdc]
  if {![file exists $sdc]} {
    note FAIL sdc_$mode "[file tail $sdc] is missing"
    continue
  }
  set outside [sdc_outside_names $sdc $handoff_dir]
  if {[llength $outside]} {
    note FAIL sdc_$mode "[file tail $sdc] names files outside the folder: [join [lrange $outside 0 2] {; }]"
  }
  link_design $design
  if {![try_read sdc_$mode [list read_sdc $sdc]]} {
    continue
  }
  set check_file [file join $handoff_dir check_setup_$mode.txt]
  check_setup > $check_file
  set channel [open $check_file]
  set warnings [lsearch -all -inline -regexp [split [read $channel] \n] {There (is|are)|unconstrained|unclocked|no clock|loop|generated}]
  close $channel
  file delete $check_file
  set endpoints 0
  foreach line $warnings {
    regexp {(\d+) unconstrained endpoint} $line -> endpoints
  }
  note ok sdc_$mode "[file tail $sdc] read: clocks [llength [all_clocks]], unconstrained endpoints $endpoints[expr {[llength $warnings] ? " ([join $warnings {; }])" : ""}]"
}

finish
