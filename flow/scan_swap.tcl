# SCAN ENABLE
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# CLOCK ROOTS
# The clock constraints name these kit cells, so no repair may remove or resize them.
foreach inst [$block getInsts] {
  if {[regexp {^u_clk_rst\.(u_(core|lnk|ctl)_mux\.u_(mux|select_inv)|u_ctl_div\.u_out_buf)$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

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
