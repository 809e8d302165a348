# Utilization check

source [file join [file dirname [info script]] checks_lib.tcl]
set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
puts "utilization of $level at $stage from $::env(CHECK_DEF)"
read_layout $level $::env(CHECK_DEF)

# Count cells, taps and macros over the core. The core is the box of the rows and of the
# macros, which stand where rows were cut. The top's partitions lie outside its core.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set rows [$block getCoreArea]
lassign [list [$rows xMin] [$rows yMin] [$rows xMax] [$rows yMax]] core_left core_bottom core_right core_top
set used 0.0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ksme_chain" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set core_left [expr {min($core_left, [$box xMin])}]
  set core_bottom [expr {min($core_bottom, [$box yMin])}]
  set core_right [expr {max($core_right, [$box xMax])}]
  set core_top [expr {max($core_top, [$box yMax])}]
  set used [expr {$used + [master_area $master]}]
  incr counted
}
set core_width [expr {double($core_right - $core_left) / $dbu}]
set core_height [expr {double($core_top - $core_bottom) / $dbu}]
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
puts [format "%d instances, %.0f um2 of a %.1f x %.1f um core" $counted $used $core_width $core_height]

# The partition's final layout holds 63% within a point. A placed layout has no clock
# tree or hold buffers yet, so its figure is only printed.
set value [format %.1f $utilization]
if {$level eq "ksme_chain" && $stage ne "placed"} {
  check_row [within $utilization 62 64] utilization $level $stage utilization_pct $value 62..64
} else {
  check_row INFO utilization $level $stage utilization_pct $value none
}
finish_check utilization
