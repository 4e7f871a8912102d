# SCAN ENABLE
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# DIVIDED CLOCK SOURCE
# ctl_clk is defined on this buffer's output, and timing-driven placement removes buffers, so it is kept.
# The root muxes need no such flag, and the tree builder must be free to buffer their inputs.
[$block findInst u_clk_rst.u_ctl_div.u_out_buf] setDoNotTouch 1

# SCAN FLOPS
# scan_replace fails on ASAP7, and odb swaps only masters with equal pin counts, so each flop is replaced by a new
# SDFH instance of the same name and drive, which has the pins of DFFHQN plus SE and SI.
# The divider toggle stays a plain flop because its output is the ctl clock.
set unscanned {u_clk_rst.u_ctl_div.toggle*}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      utl::error FLW 920 "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  if {[string match $unscanned [$inst getName]]} continue
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  if {$output ne "NULL"} { [$flop findITerm QN] connect $output }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 921 "$swapped flops swapped to scan flops"

# CLOCK GATES WITHOUT AN ENABLE
# ABC can reduce a gate's enable to a constant one. Such a gate passes no rising edge in OpenSTA and would leave its
# flops untimed in the flow, so the flops take the gate's clock directly.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  set enable [[$inst findITerm ENA] getNet]
  if {$enable eq "NULL"} continue
  set tie ""
  foreach iterm [$enable getITerms] {
    if {[string match TIEHI* [[[$iterm getInst] getMaster] getName]]} { set tie [$iterm getInst] }
  }
  if {$tie eq ""} continue
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  set name [$inst getName]
  odb::dbInst_destroy $inst
  foreach iterm [$gated getITerms] {
    $iterm disconnect
    $iterm connect $clock
  }
  odb::dbNet_destroy $gated
  if {[llength [$enable getITerms]] == 1 && [llength [$enable getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $enable
  }
  incr bypassed
}
utl::info FLW 923 "$bypassed clock gates with a constant enable bypassed"

# CLOCK GATE TEST ENABLES
# Yosys tied SE low. Shift mode must pass the clock through every gate.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set tie [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
  incr gates
}
utl::info FLW 922 "$gates clock gates take scan_en"
