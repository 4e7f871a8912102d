# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, as on the lower layers. The tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own and balance it against the registers with delay
# chains. Their clock pins are taken off here and hung on leaf nets of the register tree in post_cts.tcl. The read
# clocks of the response FIFO stay on the lnk tree, where nearly every register is gated and no register leaf is
# near them.
set block [ord::get_db_block]
set ::pfc_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { utl::error FLW 930 "[$inst getName]/$pin has no clock net" }
    lappend ::pfc_macro_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 931 "[llength $::pfc_macro_clocks] macro clock pins taken off the tree"

# CLOCK GATE CLONES
# Synthesis gives one clock gate to each enable, and some enables hold over 500 registers spread across the die.
# Their gated trees came out 300 ps deeper than those of small gates. Each gate with more than gate_size
# registers, or with registers spread over more than 40 um, is cloned, the registers are split among the clones
# by halving their spread, and every gate then drives its registers directly. Gated nets of up to 150 um in run
# full-07751bd left 335 clock pins over the 60 ps slew limit at TT.
# On the routed block of run full-a0a95d2 (gate_size 16), the worst clock pin slews at TT all sat on gates with
# 16 registers: 61.1 ps on an ICGx5 and 58.2 ps on an ICGx8DC, 16 such gates over 40 ps, and no gate of 12 or
# fewer over 40 ps. The clock stage's estimate at SS read 52.1 ps on the 61.1 ps net and hardly changes with the
# wire layer given, so the slew step of cts_skew.tcl cannot find these nets. The limit is now 12 registers a gate.
# Every gate, cloned or not, then goes to the centroid of its registers. In run full-cf39a1d a gate left where
# placement put it, at one corner of its 12 registers' 22 by 16 um box, drove 13.9 fF of wire and gave 62.9 ps of
# clock slew at TT on 7 of them.
set gate_size 12
set gate_span 40000
set db [ord::get_db]

proc split_sinks {sinks size span} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && ($width + $height <= $span || [llength $sinks] == 1)} { return [list $sinks] }
  set index [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks { lappend keyed [list [lindex [[$iterm getInst] getLocation] $index] $iterm] }
  set ordered [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
  set half [expr {[llength $ordered] / 2}]
  concat [split_sinks [lrange $ordered 0 [expr {$half - 1}]] $size $span] [split_sinks [lrange $ordered $half end] $size $span]
}

set clones 0
foreach gate [$block getInsts] {
  if {![string match ICGx*_ASAP7_75t_* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $sinks] < 2} continue
  set groups [split_sinks $sinks $gate_size $gate_span]
  set first 1
  foreach group $groups {
    set clone $gate
    if {!$first} {
      set name [$gate getName]_clone[incr clones]
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set net [odb::dbNet_create $block $name.gclk]
      [$clone findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set first 0
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $clone setPlacementStatus PLACED
  }
}
utl::info FLW 936 "$clones clock gate clones added"

# An ICGx1 driving its gated tree's root buffer had a slew of 186 ps at SS. Every gate is an ICGx5 instead, and
# in SLVT like every cell of the trees, which took about a fifth off the insertion delay at SS (runs/cts_budget.rst).
foreach gate [$block getInsts] {
  if {![string match ICGx*_ASAP7_75t_* [[$gate getMaster] getName]]} continue
  $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_SL]
}

# DIVIDER
# The toggle flop and its output buffer move beside the core root mux, where post_cts.tcl clocks the flop from
# the root net. The ctl tree then starts right after the root instead of after a core leaf.
set root [$block findInst u_clk_rst.u_core_mux.u_mux]
lassign [$root getLocation] root_x root_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set toggle [$block findInst u_clk_rst.u_ctl_div.toggle\$_SDFF_PN0_]
set output_buffer [$block findInst u_clk_rst.u_ctl_div.u_out_buf]
set inverter [[[$output_buffer findITerm A] getNet] getFirstOutput]
if {$toggle eq "NULL" || $inverter eq "NULL"} { utl::error FLW 932 "divider cells not found" }
set inverter [$inverter getInst]
set offset 1
foreach inst [list $toggle $inverter $output_buffer] {
  $inst setLocation $root_x [expr {$root_y + $offset * $row_height}]
  incr offset
}

# The ctl tree starts after the divider's flop, inverter, buffer and mux, so it arrived about 90 ps after the
# core registers. Stronger divider cells take part of that back.
$toggle swapMaster [$db findMaster DFFHQNx3_ASAP7_75t_SL]
$inverter swapMaster [$db findMaster INVx3_ASAP7_75t_SL]
$output_buffer setDoNotTouch 0
$output_buffer swapMaster [$db findMaster BUFx12_ASAP7_75t_SL]
$output_buffer setDoNotTouch 1

# ROOT DRIVERS
# An AO22 root mux drives the wire to the tree's root buffer with a slew of about 200 ps at SS. Each mux gets a
# clock buffer beside it, so that the mux sees only a short net.
foreach name {u_clk_rst.u_core_mux.u_mux u_clk_rst.u_lnk_mux.u_mux u_clk_rst.u_ctl_mux.u_mux} {
  set mux [$block findInst $name]
  set touch [$mux isDoNotTouch]
  $mux setDoNotTouch 0
  $mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
  $mux setDoNotTouch $touch
  set output [$mux findITerm Y]
  set tree_net [$output getNet]
  set root_net [odb::dbNet_create $block $name.root]
  $root_net setSigType CLOCK
  set driver [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] $name.root_buf]
  $output disconnect
  $output connect $root_net
  [$driver findITerm A] connect $root_net
  [$driver findITerm Y] connect $tree_net
  lassign [$mux getLocation] x y
  $driver setLocation $x [expr {$y - $row_height}]
  $driver setPlacementStatus PLACED
}

# TREES
# Only the three root nets get a tree. The builder then treats each clock gate as one sink and balances its
# insertion delay, and the gated nets stay as the gates drive them.
set roots [lmap name {core lnk ctl} { [[$block findInst u_clk_rst.u_${name}_mux.u_mux.root_buf] findITerm Y] getNet }]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[lmap net $roots { $net getName }]}"

# CLOCK PINS BEFORE THE TREE
# In run full-4c6a09e the tree builder left one clock gate clone's clock pin without a net (structure and crossings
# failed at sign-off, and its two registers took no clock). Each clock pin of a register or clock gate on a root
# net is noted here, so that post_cts.tcl can find and mend any that the builder drops.
set ::pfc_clock_pins {}
foreach net $roots {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lappend ::pfc_clock_pins [list [[$iterm getInst] getName] [$net getName]]
  }
}
utl::info FLW 1020 "[llength $::pfc_clock_pins] register and clock gate clock pins on the root nets before the tree"
