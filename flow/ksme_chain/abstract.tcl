# Chain partition views for the top

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(FLOW_CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) ne "" ? $::env(VIEW_STAGE) : "placed"}]
open_stage $stage

# Read the constraints without the ports' driving cell, which a view would count into
# every arc. The final views take the built tree and the extracted parasitics, read
# first, so that the port budgets count from the register that sign-off picks.
set ::abstract_view 1
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_spef [file join $::env(FLOW_DIR) final_$corner.spef]
  read_sdc constraints/$design.func.sdc
  set_propagated_clock [all_clocks]
  report_port_references abstract_$corner
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  read_sdc constraints/$design.func.sdc
}

# The final views go where the top reads them, the placed ones, for trials, beside them.
set abstract_dir [file join $::env(FLOW_DIR) [expr {$stage eq "final" ? "abstract" : "abstract_placed"}]]
file mkdir $abstract_dir

# Release scan_en, which the functional constraints hold at 0, while the view is written,
# so that the view carries its setup and hold arcs, which the top times in the shift mode.
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name ${design}_$corner [file join $abstract_dir ${design}_$corner.lib]
set_case_analysis 0 [get_ports scan_en]

# A hook of the tool set may write the LEF with the partition's own shapes drawn near the
# outline, so that the top's wires can reach the pins past them; else every layer in use
# is closed over the whole outline.
if {$corner eq "ss"} {
  set ::abstract_lef [file join $abstract_dir $design.lef]
  set ::abstract_edge_detail 1.0
  set ::abstract_lef_written 0
  run_hook abstract_lef
  if {!$::abstract_lef_written} {
    write_abstract_lef -bloat_occupied_layers $::abstract_lef
  }
  merge_pin_obstructions $::abstract_lef
  # The final layout's via cuts near the outline join the obstructions.
  if {$stage eq "final"} {
    puts [exec python3 [file join [file dirname [info script]] lef_cuts.py] \
      --def [file join $::env(FLOW_DIR) final.def] --tech-lef $::env(TECH_LEF) \
      --lef $::abstract_lef --band $::abstract_edge_detail]
  }
}
if {$stage eq "final"} {
  file copy -force [file join $::env(FLOW_DIR) final_$corner.spef] [file join $abstract_dir ${design}_$corner.spef]
  if {$corner eq "ss"} {
    write_sdc [file join $abstract_dir $design.sdc]
  }
}
