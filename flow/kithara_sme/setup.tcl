# Kithara-SME top settings

foreach script [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
  source $script
}

# Read one corner, or each corner of FLOW_CORNERS with the partition's view of that corner.
if {[info exists ::env(FLOW_CORNERS)] && [llength $::env(FLOW_CORNERS)] > 1} {
  define_corners {*}$::env(FLOW_CORNERS)
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach corner $::env(FLOW_CORNERS) {
    foreach liberty [concat $::env(LIBS_[string toupper $corner]) $::env(CHAIN_LIB_[string toupper $corner])] {
      read_liberty -corner $corner $liberty
    }
  }
} else {
  read_libraries $::env(FLOW_CORNER)
  read_liberty $::env(CHAIN_LIB_[string toupper $::env(FLOW_CORNER)])
}
read_lef $::env(CHAIN_LEF)
set_dont_use $::env(DONT_USE_LAYOUT)
set design kithara_sme

# floorplan
set spine_height 80.0
set partition_channel 10.0
set bank_channel 14.0
set bank_pair_gap 2.0
set row_halo 1.0
set min_row_width 11.0
set tap_distance 25.0
set tap_cell TAPCELL_ASAP7_75t_L

# routing layers
set signal_layers M2-M7
set clock_layers M6-M7
set edge_pin_layers {M4 M6}
set channel_pin_layers {M5 M7}

# power grid
# M7 straps of each net about 5.4 um apart, so that no row's rails run more than 2.7 um
# to a strap of their net: at 10.8 um the spine dropped 2.5% on VSS and 2.1% on VDD
# (top-route-8), against the top's 2.0%. The VDD and VSS straps stand in pairs 0.156 um
# apart, and the pitch is fitted to the partition columns (power.tcl).
set m7_pitch 5.4
set m7_width 0.544
set m7_pair_spacing 0.156
# M8 and M9 at the rule deck's largest width (2 um) and 6.25 um apart: with the
# partitions' own power counted, straps of 1.6 and 2 um at 12.5 and 25 um dropped 7.0%
# over the partitions (top-route-9), against the top's 2.0%.
set m8_pitch 6.25
set m8_width 2.0
set m9_pitch 6.25
set m9_width 2.0
# Bumps of each net 50 um apart, the VSS rows half a pitch above the VDD rows; each is
# a 16 um pad that joins the straps of its net under it. The columns are fitted to the
# partitions' middles (power.tcl).
set bump_pitch 50.0
set bump_pad 16.0

# the top's own scan chains: scan_in[64] to scan_in[76] on clk, scan_in[77] on ring_clk
set scan_first_chain 64
set scan_ring_chain 77

# placement
set place_density 0.60
set slew_margin 20

# clock tree; the slew aim at the registers' clock pins at SS is set so that the slew
# at TT stays under sign-off's 60 ps (67.3 ps at 37 pins without it, top-route-8)
set clock_sink_slew 70
set htree_cell BUFx16f_ASAP7_75t_L
set htree_leaf_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L

# A delay buffer at a branch's root moves the branch by 28 to 38 ps (top-route-12), so a
# branch gets one only when it is off by more than half of this.
set delay_step 30.0

# The partition view's latest clock path less this gives its registers' mean latency at
# SS. With the SRAMs behind their clock gates the latest path is a register's, 7.6 ps
# after the mean in flat timing (top-route-12). While an SRAM clock pin was the latest,
# the figure was 34 ps (top-route-4).
set partition_spread 7.6

# timing repair
set setup_margin 5.0
set hold_margin 5.0

# Detailed routing runs up to this many rounds, since the router's default of a few
# rounds stopped the top while its violations were still falling (2,995 to 820 in the
# last two rounds of the first run at this floorplan).
set route_iterations 64

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Open a saved stage with the functional constraints and the wire values.
proc open_timed_stage {name} {
  open_stage $name
  read_sdc constraints/$::design.func.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Repair slew, capacitance and fanout with scan_en released from its case analysis, so
# that its net gets a buffer tree too, since both modes hold it constant and the repair
# would pass it by.
proc repair_nets {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::slew_margin
  set_case_analysis 0 [get_ports scan_en]
}

# Give an instance's placed box in microns.
proc inst_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($value) / $dbu}
  }]
}

# Give the partition's own clock latency from its view, in ps: the rising
# max_clock_tree_path at the smallest input slew, the latency of its latest register.
# The view's min_clock_tree_path is no guide, because it lies far below the earliest
# register in flat timing (74 against 177 ps at SS).
proc partition_latency {liberty} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set at [string first max_clock_tree_path $text]
  if {$at < 0 || ![regexp -start $at "cell_rise\[^\{\]*\{\\s*values\\(\"\\s*(\[-0-9.e\]+)" $text -> latency]} {
    error "$liberty gives no rising max_clock_tree_path"
  }
  return $latency
}
