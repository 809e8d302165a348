# Hand-off constraints of one level and mode

source [file join flow $::env(FLOW_BLOCK) setup.tcl]
set mode $::env(FLOW_MODE)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
open_stage final

# Read the parasitics before the constraints, as sign-off does, so that the mean clock
# arrival that the port budgets count from is measured on the extracted routes.
foreach corner $::env(FLOW_CORNERS) {
  set spef [file join $::env(FLOW_DIR) [expr {$design eq "ksme_chain" ? "final_$corner.spef" : "final.spef"}]]
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# Write the constraints as resolved, and drop the writer's list of library files, which
# names files outside the hand-off folder.
set sdc [file join $handoff_dir $design.$mode.sdc]
write_sdc -digits 4 $sdc.written
set input [open $sdc.written]
set output [open $sdc w]
while {[gets $input line] >= 0} {
  if {![string match "# libraries:*" $line]} {
    puts $output $line
  }
}
close $input
close $output
file delete $sdc.written
puts "handoff: $mode constraints of $design written"
