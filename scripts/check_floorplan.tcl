# DATABASE
set root [file normalize [file dirname [info script]]/..]
read_db $env(PFC_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {rule message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL $rule: $message"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# FLOW SETTINGS
set settings {}
set config [open $root/flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $config
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} { fail layers "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M7" }
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]

# UTILIZATION
# Standard cells, taps and macros over the core. 56% at the start leaves 8 points for the tree and hold buffers.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%% of %.0f um2" $utilization $core_area]
if {$utilization > 64.0} { fail utilization [format "%.1f%% is above 64%%" $utilization] }
if {abs([um [$core dx]] / [um [$core dy]] - 1.5) > 0.01} { fail outline "the core is not 3:2" }

# MACROS
# Orientation faces the left-edge pins to the logic. Gaps to the core edge and between macros are zero or at
# least 14 um of rows, and no cell stands in a halo.
set expected {
  u_rsp_cdc.g_bank*0*.u_line.u_macro R0 u_rsp_cdc.g_bank*1*.u_line.u_macro MY
  u_rsp_cdc.g_bank*2*.u_line.u_macro R0 u_rsp_cdc.g_bank*3*.u_line.u_macro MY
  u_rsp_cdc.g_bank*4*.u_line.u_macro R0 u_rsp_cdc.g_bank*5*.u_line.u_macro MY
  u_rsp_cdc.g_bank*6*.u_line.u_macro R0 u_rsp_cdc.g_bank*7*.u_line.u_macro MY
  u_buffer.u_line_low.* R0 u_buffer.u_line_high.* MY u_lookup.u_tag.* MY
  u_spp.u_signature.* R0 u_spp.u_pattern.* R0 u_tuner.u_qtable.* R0
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set orient ""
  dict for {pattern wanted} $expected {
    if {[string match $pattern [$inst getName]]} { set orient $wanted }
  }
  if {$orient eq ""} {
    fail orientation "[$inst getName] is not in the floorplan"
  } elseif {[$inst getOrient] ne $orient} {
    fail orientation "[$inst getName] is [$inst getOrient], not $orient"
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} { fail macros "[$inst getName] is not fixed" }
}
if {[llength $macros] != 14} { fail macros "[llength $macros] macros, not 14" }

set minimum [expr {round(14.0 * $dbu)}]
set flush [expr {round(0.1 * $dbu)}]
proc gap_ok {gap} {
  upvar minimum minimum flush flush
  return [expr {$gap <= $flush || $gap >= $minimum}]
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach {side gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                           south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
    if {$gap < 0} { fail macros "[$inst getName] crosses the $side core edge" }
    if {![gap_ok $gap]} { fail keepout [format "%s is %.2f um from the %s core edge" [$inst getName] [um $gap] $side] }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    set dx [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
    set dy [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
    if {$dx < 0 && $dy < 0} { fail macros "[$inst getName] overlaps [$other getName]" }
    if {$dy < 0 && ![gap_ok $dx]} { fail keepout [format "%s is %.2f um beside %s" [$inst getName] [um $dx] [$other getName]] }
    if {$dx < 0 && ![gap_ok $dy]} { fail keepout [format "%s is %.2f um above or below %s" [$inst getName] [um $dy] [$other getName]] }
  }
}

set halo_dx [expr {round($halo_x * $dbu)}]
set halo_dy [expr {round($halo_y * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo_dx && [$cell xMin] < [$box xMax] + $halo_dx &&
        [$cell yMax] > [$box yMin] - $halo_dy && [$cell yMin] < [$box yMax] + $halo_dy} {
      fail halo "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
}

# BANK ORDER
# Bank k carries lnk_rsp_data bits 64k to 64k+63, so the banks stand west to east in index order.
set previous -1
for {set bank 0} {$bank < 8} {incr bank} {
  set inst [$block findInst "u_rsp_cdc.g_bank\\\[$bank\\\].u_line.u_macro"]
  if {$inst eq "NULL"} { set inst [$block findInst "u_rsp_cdc.g_bank\[$bank\].u_line.u_macro"] }
  if {$inst eq "NULL"} { fail macros "bank $bank not found"; continue }
  set x [[$inst getBBox] xMin]
  if {$x <= $previous} { fail order "bank $bank is not east of bank [expr {$bank - 1}]" }
  set previous $x
}

# PIN SIDES
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match lnk_* $name]} {
    set side north
  } elseif {[string match mc_* $name]} {
    set side south
  } else {
    set side west
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail pins "$name is not placed"; continue }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M4 M5 M6 M7}} { fail layers "$name is on $layer" }
      set at [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
                          south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
      if {![dict get $at $side]} { fail pins "$name is not on the $side edge" }
    }
  }
}

# SUPPLY LAYERS
# M8 and M9 carry the supply mesh only, with the block pins on M9.
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$supply} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} { fail layers "[$net getName] is routed on M8 or M9" }
      }
    }
    continue
  }
  set top ""
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { set top [[$box getTechLayer] getName] }
    }
  }
  if {$top ne "M9"} { fail layers "[$net getName] has no block pin on M9" }
}

# SCAN CHAINS
# Eight chains from scan_in[k] to scan_out[k], 0 to 5 on the core tree, 6 on ctl and 7 on lnk, covering every
# scan flop once and never ending on a synchronizer's first stage.
set roots {u_clk_rst.u_core_mux.u_mux core u_clk_rst.u_ctl_mux.u_mux ctl u_clk_rst.u_lnk_mux.u_mux lnk}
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

# The nets that a net reaches through repair buffers and inverters, itself first.
proc fanout_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $nets
}

set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { dict set flops [$inst getName] 0 }
  if {[regexp {^(SDFH|ICG)} $master] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    fail scan "[$inst getName]/SE is not on scan_en"
  }
  if {[regexp {^DFFHQN} $master] && ![string match u_clk_rst.u_ctl_div.toggle* [$inst getName]]} {
    fail scan "[$inst getName] is not a scan flop"
  }
}
set wanted {core core core core core core ctl lnk}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set domains {}
  while {$net ne "NULL"} {
    set reached [fanout_nets $net]
    set next {}
    foreach branch $reached {
      foreach iterm [$branch getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
      }
    }
    if {[llength $next] > 1} { fail scan "chain $chain forks after $length flops" }
    if {![llength $next]} break
    set next [lindex $next 0]
    dict incr flops [$next getName]
    dict set domains [domain_of [$next findITerm CLK] $roots] 1
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$length == 0 || [$out getNet] ni $reached} {
    fail scan "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    continue
  }
  if {[dict keys $domains] ne [list [lindex $wanted $chain]]} { fail scan "chain $chain is clocked by [dict keys $domains]" }
  if {[string match *first_stage* [$last getName]]} { fail scan "chain $chain ends on [$last getName]" }
  puts "chain $chain: $length flops on [dict keys $domains]"
}
dict for {name count} $flops {
  if {$count != 1} { fail scan "$name is in $count chains" }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all rules hold"
