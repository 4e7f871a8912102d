set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set name pfc_${mode}_[expr {$corner eq "slow" ? "ss" : "ff"}]
source [file join [file dirname [info script]] handoff_arrival.tcl]

# LIBRARIES AND LAYOUT
set work [open_view]

# CONSTRAINTS
# The flow's constraints without port drivers and delays. A driving cell on a clock port would be counted into
# every arc of the model, so the port driver is set again below on the data inputs alone, and port delays are
# set below. The output load stays for the measurements below.
set input [open $::env(HANDOFF_SDC)]
set kept {}
set driver {}
foreach line [split [read $input] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {![regexp {\-lib_cell\s+(\S+)\s+\-pin\s+(\S+)\s+\[all_inputs\]\s*$} $line -> cell pin]} {
      error "the port driver is not one cell on every input: $line"
    }
    set driver [list $cell $pin]
    continue
  }
  if {[regexp {^\s*(set_input_delay|set_output_delay)\M} $line]} continue
  lappend kept $line
}
close $input
if {![llength $driver]} { error "$::env(HANDOFF_SDC) sets no port driver" }
set output [open $work/model.sdc w]
puts $output [join $kept \n]
close $output
set ::clock_tree_built 1
read_sdc $work/model.sdc
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# REFERENCE LATENCIES
# At the registers that the block's own constraints chose, from the same ideal edge at the clock pins as the
# model's arcs. The block's clock port driver slows the first stage of each tree by its slew as well as by its
# own delay, so the block's latency less that delay is no measure of the model's (4 ps short on lnk_clk at SS).
source $work/reference.tcl
set latency {}
dict for {clock register} $reference_registers {
  set pin [get_pins $register]
  if {[llength $pin] != 1} { error "reference register $register of $clock not found" }
  dict set latency $clock [clock_arrival $pin $clock]
  puts "reference $clock $register: [dict get $latency $clock] ps"
}

# CLOCK OF EACH PORT
proc port_clock {mode name} {
  if {$mode eq "shift"} { return tst_clk }
  if {[string match lnk_* $name] || $name in {scan_in[7] scan_out[7]}} { return lnk_clk }
  if {[string match axi_* $name] || $name in {scan_in[6] scan_out[6]}} { return ctl_clk_o }
  return core_clk
}

set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  set port_name [get_full_name $port]
  if {$port_name in {core_clk lnk_clk tst_clk core_rst_n ctl_rst_n lnk_rst_n test_mode scan_en}} continue

  # OpenSTA gives an unread input a slack of its own, so those are left out.
  set net [get_nets -quiet $port_name]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} continue
  lappend data_inputs $port
}

# CHECK MARGINS
# OpenSTA writes setup and hold margins without the timing derates, so they are measured here with the derates in
# force. Each input is launched at its clock's edge with no uncertainty, so setup margin = period - slack and hold
# margin = -slack, for a rising and a falling input each. The AXI inputs are launched by ctl_clk_o, late for setup
# and early for hold, as in a top, which takes the forwarded clock's whole latency as common to launch and
# capture. Clock reconvergence is left out here, because the top credits that latency itself.
sta::set_crpr_enabled 0
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach port $data_inputs {
  set_input_delay 0 -clock [port_clock $mode [get_full_name $port]] $port
}

# Some inputs have over 20 fF of wire to their first cell, whose resistance slows the driver's edge by up to
# 15 ps beyond what a top computes on the same capacitance at the model's pin. The margins are therefore measured
# with the specified driver on the wire, and the Liberty edit takes off the delay that a top gives that driver on
# the model's pin.
set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] $data_inputs
sta::find_timing_cmd 1
set pin_arrival {}
foreach clock [expr {$mode eq "func" ? {core_clk lnk_clk ctl_clk_o} : {tst_clk}}] {
  if {$clock eq "ctl_clk_o"} {
    set launch [lindex [get_ports axi_awvalid] 0]
    set vertex [lindex [[sta::get_port_pin $launch] vertices] 0]
    dict set pin_arrival $clock [list [sta::time_sta_ui [[sta::vertex_worst_arrival_path $vertex min] arrival]] \
      [sta::time_sta_ui [[sta::vertex_worst_arrival_path $vertex max] arrival]]]
  } else {
    dict set pin_arrival $clock {0.0 0.0}
  }
}
set margins {}
foreach port $data_inputs {
  set port_name [get_full_name $port]
  set clock [port_clock $mode $port_name]
  set slacks [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    get_property $port $property
  }]
  set timed 1
  foreach slack $slacks {
    if {![string is double -strict $slack] || abs($slack) > 1e6} { set timed 0 }
  }
  if {!$timed} continue
  lassign $slacks setup_rise setup_fall hold_rise hold_fall
  set period [get_property [get_clocks $clock] period]
  dict set margins $port_name [list [expr {$period - $setup_rise}] [expr {$period - $setup_fall}] \
    [expr {-$hold_rise}] [expr {-$hold_fall}]]
}

# OUTPUT DELAYS
# The model has one delay for each output, the late one, so the early one goes into a second model for the
# top's minimum analysis. Both are counted from the clock at the model's clock pin.
set outputs {}
foreach port [get_ports -filter "direction == output"] {
  set port_name [get_full_name $port]
  if {$port_name eq "ctl_clk_o"} continue
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set late_path [sta::vertex_worst_arrival_path $vertex max]
  set early_path [sta::vertex_worst_arrival_path $vertex min]
  if {$late_path eq "NULL" || $early_path eq "NULL"} continue
  set clock [port_clock $mode $port_name]
  lassign [dict get $pin_arrival $clock] early late
  dict set outputs $port_name [list [expr {[sta::time_sta_ui [$early_path arrival]] - $early}] \
    [expr {[sta::time_sta_ui [$late_path arrival]] - $late}]]
}

# The forwarded clock's offset from the ctl registers' root, for the model below.
if {$mode eq "func"} {
  set divider [get_pins u_clk_rst.u_ctl_div.u_out_buf/Y]
  lassign [clock_arrival $divider ctl_clk] divider_early divider_late
  lassign [dict get $pin_arrival ctl_clk_o] forwarded_early forwarded_late
}

# MODEL WITHOUT OUTPUT LOAD
# A load that changes once the delays are computed is taken up only when the SPEF is read again. The model writer
# sets the load aside and adds it back from the output driver's table, so the load is taken off here, or every
# output arc would carry it twice (12 ps on lnk_rsp_data at SS).
set_load 0 [all_outputs]
read_spef $::env(HANDOFF_RESULTS)/6_final.spef

# MODEL, FIRST PASS
# OpenSTA gives a model arc only for a clock defined on a port, so the ctl registers' clock is defined on the
# forwarded clock port as well, as a clock of its own from the divider. Their arcs then count from the divider,
# and the Liberty edit moves them by the forwarded clock's delay from there to its port, early, since the top
# captures them against the forwarded clock with its whole latency credited.
sta::set_crpr_enabled 1
if {$mode eq "func"} {
  delete_generated_clock [get_clocks ctl_clk_o]
  delete_generated_clock [get_clocks ctl_clk]
  create_clock -name ctl_clk -period 2352 [list $divider [get_ports ctl_clk_o]]
  set_propagated_clock [get_clocks ctl_clk]
  set forwarded_offset [expr {($forwarded_early - $divider_late) / 1.05}]
} else {
  set forwarded_offset 0.0
  delete_generated_clock [get_clocks ctl_clk_o]
}
write_timing_model -library_name $name -cell_name pfc $work/first.lib

# MODEL, SECOND PASS
# Without a ctl clock the divider is a register of core_clk, which gives the arc from core_clk to ctl_clk_o.
if {$mode eq "func"} {
  delete_clock [get_clocks ctl_clk]
  write_timing_model -library_name $name -cell_name pfc $work/second.lib
}

# FIGURES FOR THE LIBERTY EDIT AND THE HAND-OFF CONSTRAINTS
set pairs {}
dict for {clock values} $latency { lappend pairs "\"$clock\": \[[join $values {, }]\]" }
set output [open $work/reference.json w]
puts $output "{[join $pairs {, }]}"
close $output

set output [open $work/margins.tcl w]
puts $output [list set margins $margins]
puts $output [list set driver $driver]
puts $output [list set outputs $outputs]
puts $output [list set forwarded_offset $forwarded_offset]
close $output

lassign [dict get $pin_arrival [expr {$mode eq "func" ? "ctl_clk_o" : "tst_clk"}]] early late
set output [open $work/forwarded.json w]
puts $output "\[$early, $late\]"
close $output
