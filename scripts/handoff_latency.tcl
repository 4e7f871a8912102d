set mode $::env(HANDOFF_MODE)
source [file join [file dirname [info script]] handoff_arrival.tcl]

# BLOCK AS SIGNED OFF
set work [open_view]
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# REFERENCE REGISTERS
# The registers that the flow's constraints took as the budgets' reference. Their latency is measured in the
# model session, where the clock pins have the model's ideal edge. Here the clock port's driver slows the first
# stage of each tree by its slew as well as by its own delay.
set registers {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.+)$} $key -> clock register
  if {[dict exists $registers $clock]} { error "two reference registers for $clock" }
  dict set registers $clock $register
  puts "reference $clock $register"
}
if {![dict size $registers]} { error "the $mode constraints took no reference register" }

set output [open $work/reference.tcl w]
puts $output [list set reference_registers $registers]
close $output
