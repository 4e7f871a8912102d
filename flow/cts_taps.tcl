# Nets of the ungated tree below a root net, that is, nets reached through buffers only, each followed by a flag
# that is set where the net clocks registers.
proc tree_nets {root_net} {
  set nets {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set clocks_registers 1
      }
    }
    lappend nets $net $clocks_registers
  }
  return $nets
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# MACRO CLOCK PINS
# The leaf net of a root's ungated tree whose driver lies nearest a point, and that driver's distance, or an
# empty list where the tree clocks no register.
proc nearest_leaf_net {root_net pin_x pin_y} {
  set best {}
  set best_distance 1e12
  foreach {net clocks_registers} [tree_nets $root_net] {
    if {!$clocks_registers} continue
    lassign [centre [[[$net getFirstOutput] getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best [list $net $distance]
      set best_distance $distance
    }
  }
  return $best
}

# Each SRAM clock pin joins the nearest leaf net of its own ungated tree, so that it is clocked with the
# registers around it, which launch its address and data (DR-7).
set block [ord::get_db_block]
foreach entry $::pfc_macro_clocks {
  lassign $entry inst_name pin root_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set root_net [$block findNet $root_name]
  if {$root_net eq "NULL"} { utl::error FLW 933 "clock net $root_name of $inst_name/$pin is gone" }
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set nearest [nearest_leaf_net $root_net $pin_x $pin_y]
  if {[llength $nearest] == 0} { utl::error FLW 934 "no leaf net below $root_name for $inst_name/$pin" }
  lassign $nearest best best_distance
  $iterm connect $best
  utl::info FLW 935 "$inst_name/$pin on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
}

# DIVIDER
# The toggle flop takes the core clock at the root mux, ahead of the whole core tree.
set root_net [[[$block findInst u_clk_rst.u_core_mux.u_mux] findITerm Y] getNet]
set toggle [[$block findInst u_clk_rst.u_ctl_div.toggle\$_SDFF_PN0_] findITerm CLK]
$toggle disconnect
$toggle connect $root_net

# The tree builder hung the ctl root mux's test leg on a core leaf, so in shift mode the ctl registers were clocked
# 210 ps after the core ones at FF, and hold repair put chains of 20 buffers into core-to-ctl paths. The leg takes
# the core clock at the root mux instead.
set test_leg [[$block findInst u_clk_rst.u_ctl_mux.u_mux] findITerm A1]
$test_leg disconnect
$test_leg connect $root_net
