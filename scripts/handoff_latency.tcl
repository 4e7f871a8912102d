set mode $::env(HANDOFF_MODE)
source [file join [file dirname [info script]] handoff_arrival.tcl]

# BLOCK AS SIGNED OFF
set work [open_view]
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# REFERENCE LATENCIES
# The registers that the flow's constraints took as the budgets' reference, early and late, less the clock
# port's driver, which a top replaces by its own tree.
set latency {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  if {[dict exists $latency $clock]} { error "two reference registers for $clock" }
  set source [expr {$clock eq "ctl_clk" ? "core_clk" : $clock}]
  set driver {1e9 -1e9}
  foreach load [get_pins -of_objects [get_nets $source]] {
    lassign [clock_arrival $load $source] early late
    set driver [list [expr {min([lindex $driver 0], $early)}] [expr {max([lindex $driver 1], $late)}]]
  }
  lassign [clock_arrival $::clock_arrival::chosen($key) $clock] early late
  dict set latency $clock [list [expr {$early - [lindex $driver 0]}] [expr {$late - [lindex $driver 1]}]]
  puts "reference $clock [lindex [split $key ,] 1]: $early / $late ps, clock port driver $driver ps"
}
if {![dict size $latency]} { error "the $mode constraints took no reference register" }

set pairs {}
dict for {clock values} $latency { lappend pairs "\"$clock\": \[[join $values {, }]\]" }
set output [open $work/reference.json w]
puts $output "{[join $pairs {, }]}"
close $output
