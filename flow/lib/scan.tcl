# Scan flip-flops

# Replace every DFFHQNx flip-flop by the scan flip-flop of the same drive and threshold.
# The scan enable goes to scan_en, and each scan input takes the flop's own output
# until the chains are stitched.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm CLK] connect $clock_net
    [$scan_inst findITerm D] connect $data_net
    [$scan_inst findITerm SE] connect $enable_net
    if {$output_net eq "NULL"} {
      set output_net [odb::dbNet_create $block ${name}_scan_loop]
    }
    [$scan_inst findITerm QN] connect $output_net
    [$scan_inst findITerm SI] connect $output_net
    incr count
  }
  puts "swapped $count flip-flops for scan flip-flops"
  return $count
}

# Count the flip-flops that are not scan flip-flops.
proc count_plain_flops {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Stitch the scan flip-flops into one chain for each pair of ports, by location, and write
# the shift order to chain_file. Each chain ends on the free flop nearest to its output
# pin, so that the port's path stays short in the functional mode. The other flops are
# cut into columns of equal count from west to east and each column into regions from
# north to south, one region a chain, and each region is walked in bands of alternating
# direction. QN drives the next flop's SI, so every chain inverts. A flop that matches
# first_stage, a synchronizer's first stage, never ends a chain, because the port behind
# it would read its unsettled output.
#
# With columns set to 0 the flops are split into regions by cutting the wider side in
# turn (bisect_by_place), which keeps each region compact where the flops do not fill a
# rectangle. With a list of flop instances given, only those are stitched, so that the
# caller can keep each clock's flops in chains of their own.
proc stitch_scan_chains {inputs outputs columns chain_file {first_stage *sync_meta*} {flop_insts {}}} {
  set block [ord::get_db_block]
  set chain_count [llength $inputs]
  if {$chain_count != [llength $outputs] || ($columns > 0 && $chain_count % $columns != 0)} {
    error "[llength $inputs] scan inputs and [llength $outputs] outputs do not fill $columns columns"
  }

  # flops and their centres
  if {[llength $flop_insts] == 0} {
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flop_insts $inst
      }
    }
  }
  set flops {}
  foreach inst $flop_insts {
    lappend flops [concat [box_centre [$inst getBBox]] $inst]
  }
  set flop_count [llength $flops]
  if {$flop_count < 2 * $chain_count} {
    error "only $flop_count scan flip-flops for $chain_count chains"
  }

  # last flop of each chain, nearest to the output pin
  set ends {}
  foreach output $outputs {
    set term [$block findBTerm $output]
    if {$term eq "NULL"} {
      error "no port $output"
    }
    lassign [box_centre [$term getBBox]] pin_x pin_y
    set best -1
    set best_distance 0
    set index 0
    foreach flop $flops {
      lassign $flop x y inst
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {($best < 0 || $distance < $best_distance) && ![string match $first_stage [$inst getName]]} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} {
      error "no flop may end the chain of $output"
    }
    lappend ends [lindex $flops $best 2]
    set flops [lreplace $flops $best $best]
  }

  # chain lengths before the last flop, differing by one at most
  set body_count [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$body_count / $chain_count + ($chain < $body_count % $chain_count)}]
  }

  # cut columns by x, then regions by y from the north, or bisect
  set regions {}
  if {$columns == 0} {
    set regions [bisect_by_place $flops $chain_count]
    set columns 0
  }
  set rows [expr {$columns > 0 ? $chain_count / $columns : 0}]
  set by_x [lsort -integer -index 0 $flops]
  set start 0
  for {set column 0} {$column < $columns} {incr column} {
    set column_lengths [lrange $lengths [expr {$column * $rows}] [expr {$column * $rows + $rows - 1}]]
    set column_size [tcl::mathop::+ {*}$column_lengths]
    set by_y [lsort -integer -decreasing -index 1 [lrange $by_x $start [expr {$start + $column_size - 1}]]]
    incr start $column_size
    set row_start 0
    foreach length $column_lengths {
      lappend regions [lrange $by_y $row_start [expr {$row_start + $length - 1}]]
      incr row_start $length
    }
  }

  # Walk each region in bands, about sqrt(n h / 3 w) of them, alternating east and west.
  set chains {}
  foreach region $regions end $ends {
    set xs [lmap flop $region {lindex $flop 0}]
    set ys [lmap flop $region {lindex $flop 1}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set top [tcl::mathfunc::max {*}$ys]
    set height [expr {max(1, $top - [tcl::mathfunc::min {*}$ys])}]
    set bands [expr {max(1, round(sqrt([llength $region] * double($height) / (3.0 * $width))))}]
    set band_height [expr {double($height) / $bands + 1}]
    set keyed {}
    foreach flop $region {
      lassign $flop x y inst
      set band [expr {int(($top - $y) / $band_height)}]
      lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    lappend chains [concat $order [list $end]]
  }

  # wire the chains
  set channel [open $chain_file w]
  puts $channel "# Written by stitch_scan_chains (flow/lib/scan.tcl): per chain, its ports and length, then its flops from scan in to scan out, named as the netlist's escaped identifiers"
  set longest 0
  foreach order $chains input $inputs output $outputs {
    set input_term [$block findBTerm $input]
    if {$input_term eq "NULL"} {
      error "no port $input"
    }
    set input_net [$input_term getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block $input]
      $input_term connect $input_net
    }
    set previous $input_net
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # Drop the tie that held the output low, and hang the port on the last flop's output.
    set output_term [$block findBTerm $output]
    set tied [$output_term getNet]
    if {$tied ne "NULL"} {
      $output_term disconnect
      set loads [lmap term [$tied getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      if {[llength $loads] == 0 && [llength [$tied getBTerms]] == 0} {
        foreach term [$tied getITerms] {
          if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$term getInst]
          }
        }
        odb::dbNet_destroy $tied
      }
    }
    $output_term connect $previous

    puts $channel "chain $input $output [llength $order]"
    foreach flop $order {
      puts $channel [string map {\\ {}} [$flop getName]]
    }
    set longest [expr {max($longest, [llength $order])}]
  }
  close $channel
  puts "stitched $flop_count scan flip-flops into $chain_count chains of at most $longest"
  return $longest
}

# Split points {x y ...} into exactly count groups whose sizes differ by one at most, by
# cutting the wider side of each group's bounding box, the first groups west or north.
proc bisect_by_place {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set vertical [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$vertical} {
    set sorted [lsort -integer -index 0 $points]
  } else {
    set sorted [lsort -integer -decreasing -index 1 $points]
  }
  set first_count [expr {$count / 2}]
  set cut [expr {([llength $points] * $first_count + $count / 2) / $count}]
  return [concat [bisect_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
            [bisect_by_place [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# The scan flip-flops that a clock port reaches through buffers, inverters and clock
# gates, before the clock tree is built. Hardened blocks and macros end the walk.
proc clock_domain_flops {port_name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $port_name]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "no clock net at port $port_name"
  }
  set flops {}
  set nets [list [$term getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          continue
        }
        if {[string match SDF* $master_name] && $pin eq "CLK"} {
          lappend flops $inst
        } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets [lmap net $next {expr {$net eq "NULL" ? [continue] : $net}}]
  }
  puts "$port_name reaches [llength $flops] scan flip-flops"
  return $flops
}

# Centre of a box, in database units.
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Report the buffer tree behind an input port: buffers, levels and the largest fanout.
proc report_buffer_tree {port_name} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  set buffers 0
  set levels 0
  set widest 0
  set sinks 0
  while {[llength $nets]} {
    incr levels
    set next {}
    foreach net $nets {
      set loads 0
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        incr loads
        set master [[$term getInst] getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
          incr sinks
          continue
        }
        incr buffers
        foreach output [[$term getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
  }
  puts "$port_name: $buffers buffers in $levels levels to $sinks pins, largest fanout $widest"
  return $buffers
}

# Split points {x y ...} into ceil(n / size) groups of near equal count by cutting
# along the wider side, half the groups on each side of the cut.
proc split_by_place {points size} {
  set groups [expr {([llength $points] + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set left_groups [expr {$groups / 2}]
  set cut [expr {[llength $points] * $left_groups / $groups}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $size] \
            [split_by_place [lrange $sorted $cut end] $size]]
}

# Build a buffer tree on a high-fanout net: loads in groups of leaf_fanout under a
# leaf buffer at their centre, then buffers in groups of branch_fanout, up to one root
# that the net's driver feeds. New cells stand at their groups' centres until the next
# legalization.
proc build_buffer_tree {net_name leaf_fanout branch_fanout leaf_master branch_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set net [$block findNet $net_name]

  # Take out the buffers and inverter pairs that earlier steps put on the net, and gather
  # its end loads, which must all see the net's own polarity. Timing-driven placement
  # may use clock inverters here too.
  set loads {}
  set nets [list $net 0]
  set emptied {}
  while {[llength $nets]} {
    set next {}
    foreach {branch inverted} $nets {
      foreach term [$branch getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINVDC)} $master_name -> kind]} {
          if {$inverted} {
            error "[$inst getName] sees $net_name inverted"
          }
          lappend loads [concat [box_centre [$inst getBBox]] $term]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet] [expr {$kind eq "BUF" ? $inverted : !$inverted}]
          }
        }
        odb::dbInst_destroy $inst
      }
    }
    foreach {branch inverted} $next {
      lappend emptied $branch
    }
    set nets $next
  }
  foreach load $loads {
    set term [lindex $load 2]
    if {[$term getNet] ne $net} {
      $term disconnect
      $term connect $net
    }
  }
  foreach branch $emptied {
    odb::dbNet_destroy $branch
  }

  set load_count [llength $loads]
  set level 0
  set fanout $leaf_fanout
  set master [$db findMaster $leaf_master]
  set buffers 0
  while {[llength $loads] > 1} {
    set next {}
    set index 0
    foreach group [split_by_place $loads $fanout] {
      set xs [lmap load $group {lindex $load 0}]
      set ys [lmap load $group {lindex $load 1}]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      set buffer [odb::dbInst_create $block $master "${net_name}_buffer_${level}_$index"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output_net [odb::dbNet_create $block "${net_name}_tree_${level}_$index"]
      foreach load $group {
        set term [lindex $load 2]
        $term disconnect
        $term connect $output_net
      }
      [$buffer findITerm Y] connect $output_net
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr buffers
    }
    set loads $next
    incr level
    set fanout $branch_fanout
    set master [$db findMaster $branch_master]
  }
  [lindex $loads 0 2] connect $net
  puts "$net_name: $buffers buffers in $level levels over $load_count loads"
  return $buffers
}
