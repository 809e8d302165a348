# Chain partition floorplan

source [file join [file dirname [info script]] setup.tcl]

# netlist and constraints
read_verilog [file join $::env(FLOW_DIR) synth.v]
link_design $design
read_sdc constraints/$design.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Lay out the frozen outline, a core of 179.28 x 146.34 um that holds the frozen RTL's
# cells, taps and macros at 63%.
set site_width 0.054
set row_height 0.27
set core_width [expr {$site_width * $core_sites}]
set core_height [expr {$row_height * $core_rows}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
lassign [cell_and_macro_area] cell_area macro_area
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %.1f%% before taps" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin

# Place the LTF and twiddle banks in one block at the middle of the south edge. Their pins
# are on one side edge, so the outer banks face the engines and the inner ones face two
# pin channels: LTF0 R0 | LTF1 MY, channel, twiddle R0 | LTF2 MY, channel, LTF3 MY.
set twiddle [lsearch -all -inline [instances_of fakeram_256x128] *twiddle*]
set ltf [lsearch -all -inline -not [instances_of fakeram_256x128] *twiddle*]
if {[llength $ltf] != 4 || [llength $twiddle] != 1} {
  error "expected four LTF banks and one twiddle table, found $ltf and $twiddle"
}
lassign [master_size fakeram_256x128] ram_width ram_height
set block_width [expr {5 * $ram_width + 2 * $macro_channel}]
set x [expr {$core_left + round(($core_width - $block_width) / 2 / $site_width) * $site_width}]
foreach {name orientation gap} [list \
    [lindex $ltf 0] R0 0 \
    [lindex $ltf 1] MY $macro_channel \
    [lindex $twiddle 0] R0 0 \
    [lindex $ltf 2] MY $macro_channel \
    [lindex $ltf 3] MY 0] {
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation $orientation
  set x [expr {$x + $ram_width + $gap}]
}

# Keep the pin channels free of cells, because their rows are too short for taps.
set block [ord::get_db_block]
set rams [lsort -real -index 0 [lmap name [instances_of fakeram_256x128] {
  set box [[$block findInst $name] getBBox]
  list [$box xMin] $box
}]]
foreach left [lrange $rams 0 end-1] right [lrange $rams 1 end] {
  set left_box [lindex $left 1]
  set right_box [lindex $right 1]
  if {[$right_box xMin] > [$left_box xMax]} {
    odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]
  }
}

# Stack each engine's four banks in a column on its outer edge, pins facing inward:
# engine 0 on the west edge (MY), engine 1 on the east edge (R0). The engine index
# comes before the bank index in the instance names, so the first four are engine 0.
set banks [instances_of fakeregfile_128x64]
if {[llength $banks] != 8} {
  error "expected eight engine banks, found [llength $banks]"
}
lassign [master_size fakeregfile_128x64] bank_width bank_height
set column_height [expr {4 * $bank_height + 3 * $column_gap}]
set y [expr {$core_bottom + $row_height * round(($core_height - $column_height) / 2 / $row_height)}]
foreach index {0 1 2 3} {
  place_macro -macro_name [lindex $banks $index] -location [list $core_left $y] -orientation MY
  place_macro -macro_name [lindex $banks [expr {$index + 4}]] \
    -location [list [expr {$core_right - $bank_width}] $y] -orientation R0
  set y [expr {$y + $bank_height + $column_gap}]
}

# Cut the rows around the macros and drop those too short for taps.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place every signal pin on the north edge, which faces the spine, in the order of the
# data flow from west to east, alternately on M4 and M6. The clock pin takes the middle
# of the edge, where the H-tree's tap lands. The pins stand one track below the highest,
# because a via on the highest track reaches past the die's edge.
proc port_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}
set west_pins {}
foreach pattern {scan_en scan_in* rst_n cfg_chain* cfg_win_start* ndp_start ndp_slot* ndp_abort
                 tone_valid tone_ltf* tone_index* tone_i* tone_q*} {
  lappend west_pins {*}[port_bits $pattern]
}
set east_pins {}
foreach pattern {peak_in_data* peak_out_data* tap_ready tap_valid tap_addr* tap_data*
                 stat_ready stat_ltf_busy stat_done stat_cscale* scan_out*} {
  lappend east_pins {*}[port_bits $pattern]
}
set middle [expr {$die_width / 2}]
set clock_gap 2.0
set edge_gap 4.0
lassign [layer_track M5 x] track track_offset
proc snap_to_track {x} {
  global track track_offset
  return [expr {$track_offset + $track * round(($x - $track_offset) / $track)}]
}
proc place_pin_row {names from to} {
  global pin_layers pin_inset
  set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    place_north_pin $name [lindex $pin_layers [expr {$index % 2}]] [snap_to_track [expr {$from + $index * $step}]] $pin_inset
    incr index
  }
}
place_pin_row $west_pins $edge_gap [expr {$middle - $clock_gap}]
place_north_pin clk M6 [snap_to_track $middle] $pin_inset
place_pin_row $east_pins [expr {$middle + $clock_gap}] [expr {$die_width - $edge_gap}]

# Build the grid on M1 to M6: rails on M1 and M2, straps on M5 and M6, and the M6 straps
# as the partition's supply pins. The macros join it from their M4 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps stand 2.7 um apart: at 5.4 um the rows that end at the east bank column
# were fed from one side only, and dropped 1.12% on VSS against the partition's 1%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name macros -macro -default -orient {R0 R180 MX MY} -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Keep vias off the engine banks' pin edge: M3 and M5 are blocked in a strip from just
# outside the pins to where the bank's own M4 obstruction begins. The router otherwise
# lands a via on a pin and widens the short M4 stub eastward for its least area, which
# in the east column runs into the bank's supply rails. Without the vias every pin's
# M4 wire is long enough on its own.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set outside [expr {round($via_keepout_outside * $dbu)}]
set inside [expr {round($via_keepout_inside * $dbu)}]
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  foreach layer_name {M3 M5} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {[[$block findInst $name] getOrient] eq "MY"} {
      odb::dbObstruction_create $block $layer [expr {[$box xMax] - $inside}] [$box yMin] [expr {[$box xMax] + $outside}] [$box yMax]
    } else {
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - $outside}] [$box yMin] [expr {[$box xMin] + $inside}] [$box yMax]
    }
  }
}

# Swap the flip-flops for scan flip-flops before placement, so that it sees their size.
swap_scan_flops scan_en
if {[count_plain_flops] > 0} {
  error "[count_plain_flops] flip-flops have no scan twin"
}

run_hook floorplan
save_stage floorplan
