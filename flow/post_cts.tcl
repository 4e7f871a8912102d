# ROOT BUFFERS
# The tree builder moves each root buffer from beside its mux to the tree's root point (run full-07751bd: the core
# one 115 um east of its mux), so that the AO22 mux drove the trunk with 203 ps of slew at SS. Each goes back one
# row below its mux; the legalization after repair gives it a free site and the row's orientation.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach name {core lnk ctl} {
  set mux [$block findInst u_clk_rst.u_${name}_mux.u_mux]
  set driver [$block findInst u_clk_rst.u_${name}_mux.u_mux.root_buf]
  if {$mux eq "NULL" || $driver eq "NULL"} { utl::error FLW 938 "root mux or buffer of $name not found" }
  lassign [$mux getLocation] x y
  $driver setLocation $x [expr {$y - $row_height}]
  $driver setPlacementStatus PLACED
}

# UPPER CORE LEVELS
# Below its root buffer the core tree has the heads of its two branches and four levels of H-tree branch
# buffers, every one a BUFx12 with 6 to 26 fF of load, and each core register sits below exactly five of them.
# Core insertion missed by 1.3 ps in run full-233e33c, and about 1,800 registers lay within 15 ps of the latest
# on its clock-stage estimate, so the late end is the tree's depth and not a few units. As BUFx16f the five
# levels (71 cells) took that clock stage's core range from 324.6 to 383.5 ps at SS to 305.9 to 365.0 on the
# placement estimate, its spread unchanged; BUFx24 gained nothing, and upsizing every buffer that drives only
# buffers widened the spread by 6 ps (runs/clock_rework.rst, section Upper core levels).
# The register branch (core_ck_regs) has a head of its own, so its registers sit below six branch buffers and its
# 32 lowest stay BUFx12. Run full-46326dc made those BUFx16f as well: the leaf skew step then moved a clock gate
# clone onto one of their nets (clknet_5_5_0_core_ck_regs), whose seven leaf buffers came 16 ps later on the
# routed extraction, and core insertion rose from 352.6 to 363.8 ps at SS before the hold ECO
# (runs/full_46326dc.rst). So the walk stays at five levels.
set level_nets [list [[[$block findInst u_clk_rst.u_core_mux.u_mux.root_buf] findITerm Y] getNet]]
set upper_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set upsized 0
for {set level 1} {$level <= 5} {incr level} {
  set next {}
  foreach net $level_nets {
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL"} continue
      lappend next [[$inst findITerm Y] getNet]
      if {[[$inst getMaster] getName] eq "BUFx12_ASAP7_75t_SL"} {
        $inst swapMaster $upper_master
        incr upsized
      }
    }
  }
  set level_nets $next
}
utl::info FLW 989 "$upsized core tree buffers in the five levels below the root buffer now BUFx16f"

# MACRO AND DIVIDER CLOCKS
source $::env(PFC_FLOW)/cts_taps.tcl

# DROPPED CLOCK PINS
# A clock pin that pre_cts.tcl found on a root net and that has no net after the tree builder joins the nearest
# leaf net of that root's ungated tree. The stage stops if a register or clock gate is still without a clock net.
set mended 0
foreach entry $::pfc_clock_pins {
  lassign $entry inst_name root_name
  set iterm [[$block findInst $inst_name] findITerm CLK]
  if {[$iterm getNet] ne "NULL"} continue
  lassign [centre [[$iterm getInst] getBBox]] pin_x pin_y
  set nearest [nearest_leaf_net [$block findNet $root_name] $pin_x $pin_y]
  if {[llength $nearest] == 0} { utl::error FLW 1021 "no leaf net below $root_name for $inst_name/CLK" }
  lassign $nearest best best_distance
  $iterm connect $best
  incr mended
  utl::warn FLW 1022 "$inst_name/CLK had no net after the tree builder; joined [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} { utl::error FLW 1023 "[$inst getName]/CLK has no clock net" }
}
utl::info FLW 1024 "$mended clock pins without a net after the tree builder joined a leaf net"
source $::env(PFC_FLOW)/cts_span.tcl

# SCAN CHAINS
source $::env(PFC_FLOW)/scan_restitch.tcl

# TIMING REPAIR
# Port budgets count from the mean arrival at the port registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(PFC_SDC)

# scan_en stays at 0 here as in sign-off's func mode. Left free, it also applied the SI pins' conditional hold
# arcs in func (runs/hold_rework.rst). The unconditional arc still times the chain links in both modes. This
# constraint set is also the one that the later stages read.

# With both corners loaded, OpenSTA gives the forwarded ctl_clk_o the fast corner's latency at the slow corner,
# which showed AXI hold misses of 300 ps that a single-corner analysis does not have. For repair, the AXI budgets
# count from the mean ctl register arrival instead, which is right at each corner. The port buffer of ctl_clk_o
# is a sink of the ctl tree, so the two arrivals differ by about that buffer.
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set ctl_edge [at_mean_arrival ctl_clk]
set_input_delay {*}$ctl_edge -max 1060 $axi_inputs
set_input_delay {*}$ctl_edge -min 0 $axi_inputs
set_output_delay {*}$ctl_edge -max 1060 $axi_outputs
set_output_delay {*}$ctl_edge -min 0 $axi_outputs

# With both corners loaded, ctl_clk also takes the slow corner's latency up to the divider at the fast corner.
# Core-to-ctl hold then missed by up to 235 ps in the flow where the fast corner alone gives about 30 (trial H).
# Core-to-ctl hold is left to the single-corner session at the fast corner (flow/hold_corner.tcl).
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctl_clk]
estimate_parasitics -placement

# LEAF SKEW
source $::env(PFC_ROOT)/scripts/clock_latency.tcl
set slow_corner [lindex $::env(CORNERS) 0]
source $::env(PFC_FLOW)/cts_skew.tcl
source $::env(PFC_FLOW)/cts_extremes.tcl

# SRAM TAP DELAYS
# Most registers that launch into an SRAM sit behind clock gates, so a tap on an ungated leaf can lead their mean
# latency by more than the 40 ps that DR-7 allows at SS. A tap that leads by more than 20 ps gets a BUFx4 in front
# of its pin, and once that buffer's delay is known, the tap moves to the net of its tree that brings the lead
# nearest 15 ps: behind the buffer from any net within 40 um, or straight onto a leaf, which drops the buffer.
# The 15 ps leave room for the spread that routing adds. Each micron to the new net counts as 0.2 ps of error,
# for the wire that it adds.
set lead_limit 40
set lead_aim 15
set lead_ceiling 20
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
set wire_weight [expr {0.2 / [$block getDbUnitsPerMicron]}]
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc pin_latency {iterm clock corner} {
  set vertex [lindex [[sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] vertices] 0]
  set transition [active_transition $vertex]
  latency $vertex [expr {$transition eq "" ? "rise" : $transition}] $clock $corner
}

proc nearest_load {net x y} {
  set nearest ""
  set nearest_distance 1e12
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    lassign [centre [$load getBBox]] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $load
      set nearest_distance $distance
    }
  }
  list $nearest $nearest_distance
}

# Buffers in front of leading taps
sta::find_timing_cmd 1
set taps {}
foreach entry $::pfc_macro_clocks {
  lassign $entry inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set clock ""
  foreach candidate [get_clocks *] {
    if {[pin_latency $iterm [get_full_name $candidate] $slow_corner] ne ""} {
      set clock [get_full_name $candidate]
      break
    }
  }
  if {$clock eq ""} { utl::error FLW 937 "no clock reaches $inst_name/$pin_name" }
  set registers [launching_registers $inst]
  set launch [launch_latency $registers $clock $slow_corner]
  if {[llength $launch] == 0} continue
  set lead [expr {[lindex $launch 0] - [pin_latency $iterm $clock $slow_corner]}]
  if {$lead <= $lead_ceiling} continue

  set buffer [odb::dbInst_create $block $tap_master $inst_name.${pin_name}_buf]
  set tap_net [odb::dbNet_create $block $inst_name.${pin_name}_tap]
  $tap_net setSigType CLOCK
  set leaf [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $tap_net
  $iterm connect $tap_net
  lassign [centre [$iterm getBBox]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend taps [list $iterm $clock $registers [$block findNet $root_name] $buffer $tap_net $lead]
}
set tap_nets [lmap tap $taps { [lindex $tap 5] getName }]

# Nearest net to the aimed latency
estimate_parasitics -placement
sta::find_timing_cmd 1
foreach tap $taps {
  lassign $tap iterm clock registers root_net buffer tap_net
  set input [$buffer findITerm A]
  set buffer_delay [expr {[pin_latency $iterm $clock $slow_corner] - [pin_latency $input $clock $slow_corner]}]
  set mean [lindex [launch_latency $registers $clock $slow_corner] 0]
  lassign [centre [$iterm getBBox]] x y
  set best_net [$input getNet]
  set best_direct 0
  set best_error [expr {abs($mean - [pin_latency $iterm $clock $slow_corner] - $lead_aim)}]
  foreach {net clocks_registers} [tree_nets $root_net] {
    if {[$net getName] in $tap_nets} continue
    lassign [nearest_load $net $x $y] load distance
    if {$load eq "" || $distance > $reach} continue
    set arrival [pin_latency $load $clock $slow_corner]
    if {$arrival eq ""} continue
    set options [list 0 [expr {$arrival + $buffer_delay}]]
    if {$clocks_registers} { lappend options 1 $arrival }
    foreach {direct tap_latency} $options {
      set error [expr {abs($mean - $tap_latency - $lead_aim) + $wire_weight * $distance}]
      if {$error < $best_error} {
        set best_error $error
        set best_net $net
        set best_direct $direct
      }
    }
  }
  if {$best_direct} {
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $tap_net
    $iterm connect $best_net
  } else {
    $input disconnect
    $input connect $best_net
  }
}

# Leads now
estimate_parasitics -placement
sta::find_timing_cmd 1
set added 0
foreach tap $taps {
  lassign $tap iterm clock registers root_net buffer tap_net lead
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set now [expr {[lindex [launch_latency $registers $clock $slow_corner] 0] - [pin_latency $iterm $clock $slow_corner]}]
  set net [$iterm getNet]
  if {[$net getName] in $tap_nets} {
    incr added
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  utl::info FLW 939 "$name led by [format %.1f $lead] ps at $slow_corner, now [format %.1f $now] ps from [$net getName]"
  if {$now > $lead_limit} { utl::warn FLW 945 "$name still leads by [format %.1f $now] ps" }
}
utl::info FLW 946 "[llength $taps] SRAM taps moved, $added of them behind a BUFx4"

# HOLD CELLS
source $::env(PFC_FLOW)/hold_cells.tcl

# The clock gate clones share their enable nets, which are driven unbuffered until this repair. scan_en is
# freed for it, since the resizer leaves a net under case analysis alone, and its 16,267 loads then stopped the
# global router's antenna check (run full-6f2278b).
source $::env(PFC_FLOW)/slew_limit.tcl
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
set before [hold_names]
repair_timing_helper
write_new_hold_names $before $::env(RESULTS_DIR)/4_1_hold.names
detailed_placement
check_placement -verbose

# SUPPLY
source $::env(PFC_FLOW)/check_supply.tcl
