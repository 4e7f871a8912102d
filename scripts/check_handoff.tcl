set role $::env(CHECK_ROLE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set root $::env(CHECK_ROOT)
set suffix [expr {$corner eq "slow" ? "ss" : "ff"}]
set table $work/block_${mode}_$suffix.tsv

proc give_up {message} {
  puts "check_handoff: $message"
  exit 1
}

# Ports whose slack is compared: every input and output with a load, less clocks, resets and mode pins.
proc timed_ports {} {
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk lnk_clk tst_clk ctl_clk_o core_rst_n ctl_rst_n lnk_rst_n test_mode scan_en}} continue
    set net [get_nets -quiet $name]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} continue
    lappend found $port
  }
  return $found
}

proc slack_of {port side} {
  set value [get_property $port slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

# BLOCK
# The routed database with its parasitics and the flow's own constraints, as the block is signed off.
if {$role eq "block"} {
  source $::env(PFC_FLOW)/corner_libs.tcl
  read_corner_libs $corner
  read_db $::env(CHECK_RESULTS)/6_final.odb
  read_spef $::env(CHECK_RESULTS)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $root/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  set output [open $table.part w]
  foreach port [timed_ports] {
    puts $output "[get_full_name $port]\t[slack_of $port max]\t[slack_of $port min]"
  }
  close $output
  file rename -force $table.part $table
  exit 0
}

# TOP
# The block once, by its model, in a top whose ports carry the hand-off constraints and the specified driver
# and load. The clock ports get no driver, because the hand-off latencies count from the clock at the block's
# pin.
set handoff $::env(CHECK_HANDOFF)
set drivers [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[expr {$corner eq "slow" ? "SS" : "FF"}]_nldm_*.lib*]
if {[llength $drivers] != 1} { give_up "no single INVBUF RVT library for $corner: $drivers" }
read_liberty [lindex $drivers 0]
read_liberty -max $handoff/pfc_${mode}_$suffix.lib
read_liberty -min $handoff/pfc_${mode}_${suffix}_min.lib

set input [open $handoff/pfc.v]
set netlist [read $input 400000]
close $input
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s*(?:\[\d+:\d+\])?\s*\w+;} $netlist]
set names [lmap line $declarations { regexp -inline {\w+(?=;)} $line }]
set output [open $work/top_$mode.v w]
puts $output "module pfc_top ([join $names {, }]);"
puts $output [join $declarations \n]
puts $output "pfc u_pfc ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
puts $output endmodule
close $output
read_verilog $work/top_$mode.v
link_design pfc_top

# The forwarded clock is defined on the block's pin, since its port in the top lies downstream of it.
set input [open $handoff/pfc_${mode}_$suffix.sdc]
set constraints [read $input]
close $input
if {![regsub {(create_generated_clock -name ctl_clk_o .*)\[get_ports ctl_clk_o\]} $constraints {\1[get_pins u_pfc/ctl_clk_o]} constraints]} {
  give_up "pfc_${mode}_$suffix.sdc defines no ctl_clk_o on its port"
}
set output [open $work/top_${mode}_$suffix.sdc w]
puts $output $constraints
close $output
read_sdc $work/top_${mode}_$suffix.sdc
set_propagated_clock [all_clocks]
# The sign-off configuration and the files that it includes, in turn (each includes at most one).
set config ""
set path signoff/pfc.toml
while {$path ne ""} {
  if {![file exists $root/$path]} { give_up "no $path" }
  set input [open $root/$path]
  set text [read $input]
  close $input
  append config $text \n
  if {![regexp -line {^include = "([^"]+)"} $text -> path]} { set path "" }
}
if {![regexp {driver = "(\w+)"} $config -> driver] || ![regexp {load_ff = ([\d.]+)} $config -> load]} {
  give_up "no port driver and load in signoff/pfc.toml and its includes"
}
set_driving_cell -lib_cell $driver -pin Y [all_inputs -no_clocks]
set_load $load [all_outputs]

# COMPARISON
# The block's own check credits the clock path that a port register shares with the budget's reference register,
# which a model can't, so the model may read up to CHECK_PESSIMISM_PS less slack. It may read at most
# CHECK_OPTIMISM_PS more.
if {![file exists $table]} { give_up "no block timing in $table" }
set optimism $::env(CHECK_OPTIMISM_PS)
set pessimism $::env(CHECK_PESSIMISM_PS)
set block {}
set input [open $table]
while {[gets $input line] >= 0} {
  lassign [split $line \t] name setup hold
  dict set block $name [list $setup $hold]
}
close $input

set failures 0
set compared 0
set record [open $work/compare_${mode}_$suffix.tsv w]
set spread {setup {0 0} hold {0 0}}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $block $name]} continue
  foreach side {setup hold} block_slack [dict get $block $name] {
    set top_slack [slack_of $port [expr {$side eq "setup" ? "max" : "min"}]]
    if {$block_slack eq "" && $top_slack eq ""} continue
    if {$block_slack eq "" || $top_slack eq ""} {
      puts "FAIL $name $side: block [expr {$block_slack eq "" ? "untimed" : $block_slack}], model [expr {$top_slack eq "" ? "untimed" : $top_slack}]"
      incr failures
      continue
    }
    incr compared
    set difference [expr {$top_slack - $block_slack}]
    puts $record [format "%s\t%s\t%.1f\t%.1f\t%.1f" $name $side $block_slack $top_slack $difference]
    lassign [dict get $spread $side] low high
    dict set spread $side [list [expr {min($low, $difference)}] [expr {max($high, $difference)}]]
    if {$difference > $optimism || $difference < -$pessimism} {
      if {$failures < 20} { puts [format "FAIL %s %s: block %.1f ps, model %.1f ps" $name $side $block_slack $top_slack] }
      incr failures
    }
  }
}
dict for {name values} $block {
  if {![llength [get_ports -quiet $name]]} { puts "FAIL $name: not a port of the model"; incr failures }
}
close $record
if {$compared == 0} { give_up "no port compared" }
foreach side {setup hold} {
  lassign [dict get $spread $side] low high
  puts [format "RESULT %s %s %s model minus block %+.1f to %+.1f ps" $mode $suffix $side $low $high]
}
puts "RESULT $mode $suffix $compared slacks compared, $failures outside +$optimism / -$pessimism ps"
exit [expr {$failures > 0}]
