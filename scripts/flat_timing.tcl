# Flat timing of both levels

source [file join [file dirname [info script]] checks_lib.tcl]
set stage $::env(FLAT_STAGE)
set mode $::env(FLAT_MODE)
set partitions {u_chain0 u_chain1 u_chain2 u_chain3}
set top_level [expr {[info exists ::env(TOP_LEVEL)] ? $::env(TOP_LEVEL) : "kithara_sme"}]
puts "flat timing of kithara_sme at $stage in $mode"

# Fail at once, by name, on an input that is not there yet.
set missing {}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_CHAIN_NETLIST FLAT_CHAIN_SPEF} {
  if {![file exists $::env($name)]} {
    lappend missing $::env($name)
  }
}
if {[llength $missing]} {
  foreach file $missing {
    puts "flat timing: missing $file"
  }
  check_row FAIL flat_timing $::top_level $stage setup_wns_ss_$mode missing >=0
  finish_check flat_timing
}

# both levels, with the macros' typical views at each corner
read_flat_design {ss ff} $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_CHAIN_NETLIST) $::env(FLAT_CHAIN_SPEF)

# The top's constraints name only ports, so they hold for the flat design. Time the
# clocks through their trees once the layouts have them. The top's port budgets count
# from the mean clock arrival at the top's own registers, so with a tree the check reads
# the constraints as the top's own session resolves them (the hand-off SDC): measured
# over the flat design, the mean would take in the partitions' registers, which arrive
# about 40 ps earlier, and move every budget with them.
set clock_tree [expr {$::env(FLAT_CLOCK_TREE) eq "yes"}]
set ::clock_tree_built $clock_tree
if {$clock_tree} {
  set top_sdc [file join $::env(FLAT_TOP_SDC_DIR) kithara_sme.$mode.sdc]
  if {![file exists $top_sdc]} {
    puts "flat timing: missing $top_sdc"
    check_row FAIL flat_timing $::top_level $stage setup_wns_ss_$mode missing >=0
    finish_check flat_timing
  }
  puts "constraints $top_sdc"
  read_sdc $top_sdc
} else {
  read_sdc constraints/kithara_sme.$mode.sdc
}
if {[info exists ::env(FLAT_SDC_EXTRA)]} {
  read_sdc $::env(FLAT_SDC_EXTRA)
}
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# Derate the partitions' macros by 10% as the partition's own constraints do, because
# the top's constraints know only the CSI banks.
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
puts "clocks [expr {$clock_tree ? "propagated through the trees" : "ideal, since the layouts have no clock tree"}]"

# Give the worst slack in ps of the paths through two groups of pins, or none.
proc worst_through {first second delay corner} {
  set paths [find_timing_paths -through $first -through $second -path_delay $delay -scenes $corner \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Print one slack row and the path behind it.
proc slack_row {figure slack paths_file args} {
  global stage
  set verdict [expr {$slack eq "none" || $slack < 0 ? "FAIL" : "PASS"}]
  check_row $verdict flat_timing $::top_level $stage $figure $slack >=0
  if {[llength $args]} {
    set channel [open $paths_file a]
    puts $channel "\n$figure: $slack ps"
    close $channel
    report_checks {*}$args -format full_clock -digits 1 -fields {slew cap} >> $paths_file
  }
}

set paths_file $::env(FLAT_PATHS)
file delete $paths_file

# whole design: setup at SS, hold at SS and FF
foreach {kind delay corner} {setup max ss hold min ss hold min ff} {
  set wns [format %.1f [worst_slack -$delay -scene $corner]]
  set tns [format %.1f [total_negative_slack -$delay -scene $corner]]
  slack_row ${kind}_wns_${corner}_$mode $wns $paths_file -path_delay $delay -scenes $corner
  check_row [expr {$tns < 0 ? "FAIL" : "PASS"}] flat_timing $::top_level $stage ${kind}_tns_${corner}_$mode $tns >=0
}

# Time each hop of the peak chain, u_chain0 to u_chain2 to u_chain3 to u_chain1 and back.
foreach {from to} {u_chain0 u_chain2 u_chain2 u_chain3 u_chain3 u_chain1 u_chain1 u_chain0} {
  set sending [get_pins $from/peak_out_data*]
  set receiving [get_pins $to/peak_in_data*]
  foreach {kind delay corner} {setup max ss hold min ss hold min ff} {
    slack_row hop_${from}_${to}_${kind}_${corner}_$mode [worst_through $sending $receiving $delay $corner] \
      $paths_file -through $sending -through $receiving -path_delay $delay -scenes $corner
  }
}

# Time the paths between each partition and the top's own registers.
foreach partition $partitions {
  set outputs [get_pins [lmap pin {tap_valid tap_addr* tap_data* stat_*} {string cat $partition/ $pin}]]
  set inputs [get_pins [lmap pin {rst_n tone_* cfg_* ndp_* tap_ready} {string cat $partition/ $pin}]]
  foreach {kind delay corner} {setup max ss hold min ss hold min ff} {
    set to_top [find_timing_paths -through $outputs -path_delay $delay -scenes $corner -group_path_count 1 \
      -sort_by_slack]
    set slack [expr {[llength $to_top] ? [format %.1f [get_property [lindex $to_top 0] slack]] : "none"}]
    slack_row ${partition}_to_top_${kind}_${corner}_$mode $slack $paths_file \
      -through $outputs -path_delay $delay -scenes $corner
    set from_top [find_timing_paths -through $inputs -path_delay $delay -scenes $corner -group_path_count 1 \
      -sort_by_slack]
    set slack [expr {[llength $from_top] ? [format %.1f [get_property [lindex $from_top 0] slack]] : "none"}]
    slack_row top_to_${partition}_${kind}_${corner}_$mode $slack $paths_file \
      -through $inputs -path_delay $delay -scenes $corner
  }
}
puts "flat timing: paths in $paths_file"

# Put each path class into a path group of its own. Every path then belongs to one
# group alone, so the clock groups and the path delay group hold the rest exactly.
set outputs {}
set inputs {}
foreach pin [get_pins [lmap partition $partitions {string cat $partition /*}]] {
  regexp {/([^/\[]+)[^/]*$} [get_full_name $pin] -> name
  if {$name eq "clk" || [string match peak_* $name]} {
    continue
  }
  if {[get_property $pin direction] eq "output"} {
    lappend outputs $pin
  } else {
    lappend inputs $pin
  }
}
set hop_groups {}
foreach {from to} {u_chain0 u_chain2 u_chain2 u_chain3 u_chain3 u_chain1 u_chain1 u_chain0} {
  group_path -name hop_${from}_$to -through [get_pins $from/peak_out_data*] -through [get_pins $to/peak_in_data*]
  lappend hop_groups hop_${from}_$to
}
group_path -name partition_to_top -through $outputs
group_path -name top_to_partition -through $inputs

# The bus's stages end at the registers' data pins, since the scan stitches between the
# same registers are no part of the bus and stay in the rest.
group_path -name rxbus_stage1 -from [get_ports rxbus_in*] -to [get_pins u_rxbus.entry_q*/D]
group_path -name rxbus_stage2 -from [get_cells u_rxbus.entry_q*] -to [get_pins u_rxbus.center_q*/D]
group_path -name rxbus_stage3 -from [get_cells u_rxbus.center_q*] -to [get_pins u_rxbus.exit_q*/D]
group_path -name rxbus_output -from [get_cells u_rxbus.exit_q*] -to [get_ports rxbus_out*]
set rest_groups {}
foreach name [concat [lmap clock [all_clocks] {get_full_name $clock}] {{path delay} asynchronous {gated clock}}] {
  if {[sta::is_path_group_name $name]} {
    lappend rest_groups $name
  }
}
set classes [list peak_hops $hop_groups partition_to_top partition_to_top top_to_partition top_to_partition \
  rxbus_stage1 rxbus_stage1 rxbus_stage2 rxbus_stage2 rxbus_stage3 rxbus_stage3 rxbus_output rxbus_output \
  rest $rest_groups]
puts "flat timing: $mode rest in the groups [join $rest_groups {, }]"

# Give the worst path of some groups, or nothing.
proc worst_in {groups delay corner} {
  set paths [find_timing_paths -path_group $groups -path_delay $delay -scenes $corner -group_path_count 1 \
    -sort_by_slack]
  return [lindex $paths 0]
}

# Give the stages of a path after its start point, largest first, as delay and cell. A
# stage runs from one driver's output to the next, so it holds the cell and the wire
# before it.
proc path_stages {path} {
  set stages {}
  set previous {}
  set points [get_property $path points]
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    set arrival [get_property [lindex $points $index] arrival]
    set driver [expr {[get_property $pin direction] eq "output"}]
    if {$index == $count - 1} {
      lappend stages [list [expr {$arrival - $previous}] "wire to [get_full_name $pin]"]
    } elseif {$index > 0 && $driver} {
      set instance [$pin instance]
      lappend stages [list [expr {$arrival - $previous}] "[get_full_name $instance] ([get_property $instance ref_name])"]
    }
    if {$index == 0 || $driver} {
      set previous $arrival
    }
  }
  return [lsort -real -decreasing -index 0 $stages]
}

# Time each class at SS and FF, write its row of the table and its worst paths.
set table [open $::env(FLAT_CLASSES) w]
set excerpts [open $::env(FLAT_WORST) w]
foreach corner {ss ff} {
  set overall(max) [worst_slack -max -scene $corner]
  set overall(min) [worst_slack -min -scene $corner]
  set lowest(max) {}
  set lowest(min) {}
  foreach {class groups} $classes {
    set row [list $class $mode $corner]
    set ends {}
    foreach {kind delay} {setup max hold min} {
      set path [worst_in $groups $delay $corner]
      if {$path eq ""} {
        set slack none
        lappend ends - -
      } else {
        set slack [format %.1f [get_property $path slack]]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        lappend ends $start $end
        lappend lowest($delay) [get_property $path slack]
        set last [lindex [get_property $path points] end]
        puts $excerpts "$class $mode $corner $kind: slack $slack ps"
        puts $excerpts "  start $start"
        puts $excerpts "  end   $end"
        puts $excerpts [format "  arrival %.1f ps, required %.1f ps" [get_property $last arrival] \
          [get_property $last required]]
        foreach step [lrange [path_stages $path] 0 2] {
          puts $excerpts [format "  stage %7.1f ps  %s" {*}$step]
        }
      }
      slack_row class_${class}_${kind}_${corner}_$mode $slack {}
      lappend row $slack
    }
    puts $table [join [concat $row $ends] \t]
  }

  # The classes and the rest together must give the design's worst slack, or a path
  # went into a group that none of them reads.
  foreach {kind delay} {setup max hold min} {
    set classes_worst [expr {[llength $lowest($delay)] ? [tcl::mathfunc::min {*}$lowest($delay)] : "none"}]
    set verdict [expr {$classes_worst ne "none" && abs($classes_worst - $overall($delay)) < 0.05 ? "PASS" : "FAIL"}]
    set value [expr {$classes_worst eq "none" ? "none" : [format %.1f $classes_worst]}]
    check_row $verdict flat_timing $::top_level $stage classes_worst_${kind}_${corner}_$mode $value \
      =[format %.1f $overall($delay)]
  }
}
close $table
close $excerpts
puts "flat timing: classes in $::env(FLAT_CLASSES), worst paths in $::env(FLAT_WORST)"
finish_check flat_timing
