# Hand-off views of one level

source [file join flow $::env(FLOW_BLOCK) setup.tcl]
set corner $::env(FLOW_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set spef [file join $::env(FLOW_DIR) [expr {$design eq "ksme_chain" ? "final_$corner.spef" : "final.spef"}]]
file mkdir $handoff_dir
open_stage final
set ::clock_tree_built 1

# Write the netlists once, without the cells that hold no logic.
if {$corner eq "ss"} {
  set removed [expr {$design eq "ksme_chain" ? $physical_cells : $fill_cells}]
  write_verilog -remove_cells $removed [file join $handoff_dir $design.v]
  write_verilog -include_pwr_gnd -remove_cells $removed [file join $handoff_dir $design.pg.v]
  puts "handoff: netlists of $design written"
}

# Write the top's block views; the partition's LEF and Liberty are the flow's own, which
# are copied.
if {$design ne "ksme_chain"} {
  # Read the constraints without the ports' driving cell, as the partition's views do, since
  # a timing model counts the clock port's driver into every arc. The top's constraints set
  # it unconditionally, so the command is stubbed while they are read.
  rename set_driving_cell handoff_set_driving_cell
  proc set_driving_cell {args} {}
  read_spef $spef
  read_sdc constraints/$design.func.sdc
  rename set_driving_cell {}
  rename handoff_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
  read_spef $spef

  # Write the top as one Liberty cell of this corner.
  write_timing_model -library_name ${design}_$corner [file join $handoff_dir ${design}_$corner.lib]
  puts "handoff: timing model of $design at $corner written"

  # Write the abstract once, with the top's shapes near the outline as the partition's is.
  if {$corner eq "ss"} {
    set ::abstract_lef [file join $handoff_dir $design.lef]
    set ::abstract_edge_detail 1.0
    set ::abstract_lef_written 0
    run_hook abstract_lef
    if {!$::abstract_lef_written} {
      write_abstract_lef -bloat_occupied_layers $::abstract_lef
    }
    merge_pin_obstructions $::abstract_lef
    puts "handoff: abstract of $design written"
  }
}
