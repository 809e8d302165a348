# Helpers of the layout checks

set check_failures 0
set check_rows 0

# Print one measurement as a CHECK line, which the run table takes up.
proc check_row {verdict check level stage figure value target} {
  global check_failures check_rows
  if {$verdict ni {PASS FAIL INFO}} {
    error "unknown verdict $verdict"
  }
  if {$verdict eq "FAIL"} {
    incr check_failures
  }
  incr check_rows
  puts "CHECK $verdict $check $level $stage $figure $value $target"
}

# Give PASS when a figure lies within its bounds, either of which may be empty.
proc within {value low high} {
  if {($low ne "" && $value < $low) || ($high ne "" && $value > $high)} {
    return FAIL
  }
  return PASS
}

# Read the kit's LEFs, the partition's abstract at the top, and a stage's DEF.
proc read_layout {level def_file} {
  if {![file exists $def_file]} {
    error "no layout at $def_file"
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  if {[string match kithara_sme* $level]} {
    read_lef $::env(CHAIN_LEF)
  }
  read_def $def_file
}

# Tell whether an instance is a standard cell that counts as logic: no macro, tap,
# filler or decap cell.
proc is_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    return 0
  }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Give a master's area in um2.
proc master_area {master} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Read both levels for a flat timing session at the given corners: the top's netlist,
# the partition's netlist under each of its four instances, and each level's parasitics.
proc read_flat_design {corners top_netlist top_spef chain_netlist chain_spef} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach liberty $::env(LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $liberty
    }
  }
  read_verilog $chain_netlist
  read_verilog $top_netlist
  link_design -hier kithara_sme
  read_spef $top_spef
  foreach partition {u_chain0 u_chain1 u_chain2 u_chain3} {
    read_spef -path $partition $chain_spef
  }
}

# End the script with the check's verdict line and exit code.
proc finish_check {check} {
  global check_failures check_rows
  if {$check_rows == 0} {
    puts "$check: FAIL, nothing was measured"
    exit 1
  }
  if {$check_failures} {
    puts "$check: FAIL, $check_failures of $check_rows figures missed"
    exit 1
  }
  puts "$check: PASS"
  exit 0
}
