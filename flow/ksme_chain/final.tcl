# Chain partition final database and netlist

source [file join [file dirname [info script]] setup.tcl]
open_stage eco
run_hook final

# Write the database and DEF before extraction, which drops the router's patches.
global_connect
save_stage final
write_verilog -remove_cells $physical_cells [file join $::env(FLOW_DIR) final.v]

# parasitics, one file a corner; the kit has one set of extraction rules
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
foreach corner $::env(FLOW_CORNERS) {
  write_spef [file join $::env(FLOW_DIR) final_$corner.spef]
}
run_hook final_done
