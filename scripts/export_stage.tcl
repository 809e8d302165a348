# Netlist and parasitics of a saved stage

source [file join [file dirname [info script]] checks_lib.tcl]
set level $::env(EXPORT_LEVEL)
set def_file $::env(EXPORT_DEF)
puts "exporting $level from $def_file"

# layout and the slow corner's libraries
foreach liberty $::env(LIBS_SS) {
  read_liberty $liberty
}
if {[string match kithara_sme* $level]} {
  read_liberty $::env(CHAIN_LIB)
}
read_layout $level $def_file
source $::env(PLATFORM_DIR)/setRC.tcl

# netlist, taps and fillers included
write_verilog $::env(EXPORT_NETLIST)
puts "netlist in $::env(EXPORT_NETLIST)"

# Extract a routed stage and estimate a placed one.
if {[info exists ::env(EXPORT_SPEF)]} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  # Extract through the tool set's own hook where it has one, because extractors
  # differ in what they do with a layout that still has shorts or opens.
  if {$routed} {
    set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
    set hook [file join $::env(PNR_HOOKS) check_extract.tcl]
    if {[file exists $hook]} {
      source $hook
    } else {
      extract_parasitics -ext_model_file $extraction_rules
    }
    write_spef $::env(EXPORT_SPEF)
    puts "extracted parasitics in $::env(EXPORT_SPEF)"
  } else {
    estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
    puts "parasitics estimated from the placement in $::env(EXPORT_SPEF)"
  }
}
