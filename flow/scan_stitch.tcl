# TREE ROOTS
set block [ord::get_db_block]
set roots {u_clk_rst.u_core_mux.u_mux core u_clk_rst.u_ctl_mux.u_mux ctl u_clk_rst.u_lnk_mux.u_mux lnk}
set core_chains 6

# The tree root that clocks a pin, found through clock gates and buffers.
proc domain_of {iterm roots} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[dict exists $roots [$inst getName]]} { return [dict get $roots [$inst getName]] }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# The net on a pin, made if the pin has none.
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set name "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Removes a tie or buffer left with no load, and what fed it.
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} return
    set input [expr {[$inst findITerm A] eq "NULL" ? "NULL" : [[$inst findITerm A] getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Flops of one group in a U: out along the lower half, back along the upper half, so that both ends
# lie on the west side with the scan ports.
proc u_order {flops} {
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set out [lsort -real -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set back [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
  return [lmap flop [concat $out $back] { lindex $flop 0 }]
}

# FLOPS BY TREE
set flops [dict create core {} ctl {} lnk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [domain_of [$inst findITerm CLK] $roots]
  if {$domain eq ""} { utl::error FLW 930 "[$inst getName] is clocked by no tree root" }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst $x $y]
}

# CHAINS BY LOCATION
# Eight chains, each inside one clock tree: six on core, one on ctl and one on lnk. No chain crosses a tree,
# so none needs a lockup latch. Core flops are cut into bands of equal count from south to north.
set core_flops [lsort -real -index 2 [dict get $flops core]]
set band [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [u_order [lrange $core_flops [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]]]
}
lappend chains [u_order [dict get $flops ctl]]
lappend chains [u_order [dict get $flops lnk]]

# STITCH
# SDFH has only QN, so the chain inverts at every flop.
# A chain must not end on a synchronizer's first stage, because scan_out would then see the raw crossing.
# The shift test reads each chain's ports, length and inversion from scan_chains.txt.
set description [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  if {[string match *first_stage* [[lindex $chain end] getName]]} {
    for {set last [expr {[llength $chain] - 2}]} {$last > 0} {incr last -1} {
      if {![string match *first_stage* [[lindex $chain $last] getName]]} break
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  drop_unloaded $tie
  utl::info FLW 931 "chain $index: [llength $chain] flops"
  puts $description "$index scan_in\[$index\] scan_out\[$index\] [llength $chain] [expr {[llength $chain] % 2}]"
  incr index
}
close $description
