set work $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)
source $work/margins.tcl

# LIBRARIES
set libraries [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[expr {$corner eq "slow" ? "SS" : "FF"}]_nldm_*.lib*]
if {[llength $libraries] != 1} { error "no single INVBUF RVT library for $corner: $libraries" }
read_liberty [lindex $libraries 0]
read_liberty $work/first.lib

# TOP
# The block once, by its first-pass model, whose pin capacitance is what a top's port driver sees.
set input [open $::env(HANDOFF_NETLIST)]
set netlist [read $input 400000]
close $input
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s*(?:\[\d+:\d+\])?\s*\w+;} $netlist]
set names [lmap line $declarations { regexp -inline {\w+(?=;)} $line }]
set output [open $work/driver_top.v w]
puts $output "module pfc_top ([join $names {, }]);"
puts $output [join $declarations \n]
puts $output "pfc u_pfc ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
puts $output endmodule
close $output
read_verilog $work/driver_top.v
link_design pfc_top

# CONSTRAINTS
# The hand-off constraints, with the forwarded clock on the block's pin as a top defines it, and the driver
# that the margins were measured with. The first-pass model has no arc from core_clk to ctl_clk_o, so the
# forwarded clock gets no latency here (STA-1062), which the driver delays below do not depend on.
set input [open $::env(HANDOFF_CONSTRAINTS)]
set constraints [read $input]
close $input
if {![regsub {(create_generated_clock -name ctl_clk_o .*)\[get_ports ctl_clk_o\]} $constraints {\1[get_pins u_pfc/ctl_clk_o]} constraints]} {
  error "$::env(HANDOFF_CONSTRAINTS) defines no ctl_clk_o on its port"
}
set output [open $work/driver_top.sdc w]
puts $output $constraints
close $output
read_sdc $work/driver_top.sdc
set_propagated_clock [all_clocks]
set inputs [get_ports [dict keys $margins]]
if {[llength $inputs] != [dict size $margins]} { error "[dict size $margins] margins for [llength $inputs] ports" }
set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] $inputs

# DRIVER DELAYS
# OpenSTA puts a port driver's delay on the edge from the port to the pins of its net, so it is the arrival at
# the model's pin less the arrival at the port, late and early, for a rising and a falling input.
proc worst_arrival {pin rise_fall side} {
  set vertex [lindex [$pin vertices] 0]
  set worst ""
  set paths [$vertex path_iterator $rise_fall $side]
  while {[$paths has_next]} {
    set time [sta::time_sta_ui [[$paths next] arrival]]
    if {$worst eq "" || ($side eq "max" ? $time > $worst : $time < $worst)} { set worst $time }
  }
  $paths finish
  if {$worst eq ""} { error "no $side $rise_fall arrival at [get_full_name $pin]" }
  return $worst
}

sta::find_timing_cmd 1
set delays {}
foreach port $inputs {
  set port_name [get_full_name $port]
  set port_pin [sta::get_port_pin $port]
  set model_pin [get_pins u_pfc/$port_name]
  set values {}
  foreach side {max min} {
    foreach rise_fall {rise fall} {
      lappend values [expr {[worst_arrival $model_pin $rise_fall $side] - [worst_arrival $port_pin $rise_fall $side]}]
    }
  }
  dict set delays $port_name $values
}

set output [open $work/driver.tcl w]
puts $output [list set driver_delays $delays]
close $output
puts "[dict size $delays] inputs, [lindex $driver 0] on the model's pin"
