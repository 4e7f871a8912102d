set results $::env(RESULTS_DIR)
set step $::env(PFC_ECO_HOLD_STEP)
set mode func
set corner slow
if {$step in {skew legs plan report}} {
  set mode $::env(PFC_ECO_HOLD_MODE)
  set corner $::env(PFC_ECO_HOLD_CORNER)
}
# A round after the first starts from the database and extraction that the round before it left (copied by the
# stage as 5_5_eco_hold_roundN.odb), and keeps its plan and extraction in files of its own.
set round [expr {[info exists ::env(PFC_ECO_HOLD_ROUND)] ? $::env(PFC_ECO_HOLD_ROUND) : 1}]
set suffix [expr {$round == 1 ? "" : "_round$round"}]
set plan_file $results/5_5_eco_hold_plan$suffix.txt
set spef $results/5_5_eco_hold$suffix.spef
if {$round == 1} {
  set source_db $results/5_3_fillcell.odb
  set source_spef $results/5_4_eco.spef
} else {
  set before [expr {$round - 1}]
  set source_db $results/5_5_eco_hold_round$before.odb
  set source_spef $results/5_5_eco_hold[expr {$before == 1 ? "" : "_round$before"}].spef
}

# Delay cells from least to most delay, so that a chain can be sized to the endpoint's miss.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
set chain_limit 4
set setup_margin 5
# The plan reads the same extraction as sign-off, so a small margin at the fast corner is enough, and each
# endpoint it adds costs routing.
set hold_margin [expr {$corner eq "fast" ? 3 : 0}]

# DATABASE
# Planning and building start from the router's database with the setup ECO's swaps, so that the stage always
# runs again from the same point; a later round starts from what the round before built. The report reads what
# the build wrote.
if {$step eq "report"} {
  read_db $results/5_route.odb
} else {
  read_db $source_db
}
set block [ord::get_db_block]

if {$step ne "report" && $round == 1} {
  set swaps [open $results/5_4_eco_swaps.txt]
  while {[gets $swaps line] >= 0} {
    lassign $line name routed twin
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $routed || ![$inst swapMaster [[ord::get_db] findMaster $twin]]} {
      utl::error FLW 970 "cannot apply the setup ECO's swap of $name to $twin"
    }
  }
  close $swaps
}

# LIBRARIES
source $::env(PFC_FLOW)/corner_libs.tcl
read_corner_libs $corner
foreach cell $delay_cells {
  if {[llength [get_lib_cells -quiet */$cell]] == 0} { utl::error FLW 971 "delay cell $cell is not in the libraries" }
}

# PLAN FILE
# One line for each endpoint: the register pin or output port, then its delay cells from the endpoint back.
proc read_plan {} {
  set plan [dict create]
  if {[file exists $::plan_file]} {
    set file [open $::plan_file]
    while {[gets $file line] >= 0} { dict set plan [lindex $line 0] [lrange $line 1 end] }
    close $file
  }
  return $plan
}

proc write_plan {plan} {
  set file [open $::plan_file.part w]
  foreach endpoint [lsort [dict keys $plan]] { puts $file [list $endpoint {*}[dict get $plan $endpoint]] }
  close $file
  file rename -force $::plan_file.part $::plan_file
}

proc endpoint_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 972 "endpoint $name is neither a pin nor a port" }
  return $pin
}

# Each buffer goes between the endpoint and what drove it, so a chain is built from its far end. The resizer
# names it "hold" and a serial number, as its own hold buffers, so that the cell mix counts it with them. A
# delay cell on a test leg of a root mux is named as the clock stage names those (tst_delay).
proc is_leg {endpoint} { string match {u_clk_rst.u_*_mux.u_mux/A1} $endpoint }

# A hold endpoint is a data pin, so a clock pin or a buffer's input in the plan is one of the skew step's (CLOCK
# SKEW); its cells are named skew_delay, so that the cell mix does not count them as hold buffers.
proc is_skew {endpoint} { expr {[string match */CLK $endpoint] || [string match */A $endpoint]} }

proc insert_delay {endpoint cell} {
  set name [expr {[is_leg $endpoint] ? "tst_delay" : [is_skew $endpoint] ? "skew_delay" : "hold"}]
  set buffer [insert_buffer -buffer_cell [get_lib_cells */$cell] -load_pins [endpoint_pin $endpoint] -buffer_name $name]
  set inst [$::block findInst [get_full_name $buffer]]
  if {$inst eq "NULL"} { utl::error FLW 973 "no buffer was made before $endpoint" }
  return $inst
}

proc apply_plan {plan} {
  set made {}
  foreach endpoint [lsort [dict keys $plan]] {
    set chain {}
    foreach cell [lreverse [dict get $plan $endpoint]] { lappend chain [insert_delay $endpoint $cell] }
    dict set made $endpoint [lreverse $chain]
  }
  return $made
}

proc hold_slack {endpoint} {
  set slack [get_property [endpoint_pin $endpoint] slack_min]
  expr {[string is double -strict $slack] ? $slack : 1e30}
}

proc setup_slack {endpoint} {
  set slack [get_property [endpoint_pin $endpoint] slack_max]
  expr {[string is double -strict $slack] ? $slack : 1e30}
}

proc report_delay_cells {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  set dbu [$::block getDbUnitsPerMicron]
  utl::info FLW 975 [format "%d delay cells inserted, %.3f um2" [llength $insts] [expr {double($area) / $dbu / $dbu}]]
}

# ECO PLACEMENT AND ROUTING
source $::env(PFC_FLOW)/drt_stop.tcl
# The delay cells are placed at their endpoints and legalised with every other cell locked. The nets that they
# split lose their wires and are routed again, but the router still works over the whole block.
proc eco_open {} {
  remove_fillers
  set placed {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $layers $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $layers
  global_route -start_incremental
  return $placed
}

# The nets of each new cell, to be routed again.
proc cell_nets {insts touched} {
  foreach inst $insts {
    foreach inst_term [$inst getITerms] {
      set net [$inst_term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
  }
  return $touched
}

proc eco_close {placed inserted touched stem} {
  set block $::block
  set dbu [$block getDbUnitsPerMicron]
  detailed_placement
  foreach inst $placed { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # Pins beside a new cell can lose their access points, which stopped the router with DRT-1231 after its first
  # iteration (a trial on run full-8e54645). The nets of every cell within 1 um of a new one are routed again too.
  set boxes [lmap inst $inserted {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] [expr {[$box xMax] + $dbu}] \
      [expr {[$box yMax] + $dbu}]
  }]
  set neighbours 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach near $boxes {
      lassign $near left bottom right top
      if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} continue
      foreach inst_term [$inst getITerms] {
        set net [$inst_term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
      }
      incr neighbours
      break
    }
  }
  utl::info FLW 984 "$neighbours cells beside the new ones, [dict size $touched] nets routed again"

  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental

  # A net that was not touched can lose its pin access next to a new cell, which stops the router (DRT-1231).
  # The router raises it where a net that it rips up keeps a wire on a pin whose access points all lie outside
  # the worker's box, so the points that it computes on the routed block differ from those of the wire; in run
  # full-a2e5f9d each stop was on the scan enable or scan input pin of a flop 6 to 94 um from any new cell. After
  # such a stop, a later call of the router in the same session starts from the markers of the stopped one and
  # does not move them: in run full-b030006 every signal net was routed again on its guides after a stop, and the
  # last 59 of its 64 iterations ended at 5,751 markers, each taking no time. So on a stop the net of the
  # reported pin loses its wire too, the block is written as it was before the call, and the repair sessions
  # (flow/eco_repair.tcl), each one attempt in a session of its own, route the nets that are left without wires.
  # The stored access points can't be reused with -no_pin_access, because the router then crashes on the new
  # cells, which have none. Clock nets keep their wires unless a new cell splits them, so that the tree's
  # latencies and slews stay those that the hold plans and the test legs were measured on.
  set droute_log $::env(REPORTS_DIR)/${stem}_droute.log
  set report $::env(REPORTS_DIR)/${stem}_drc.rpt
  file delete -force $report
  if {[catch {tee -file $droute_log [list detailed_route -output_drc $report -droute_end_iter 64 -verbose 1]} message]} {
    set pin [drt_stop $message $droute_log 977]
    file delete -force $report
    utl::warn FLW 988 "DRT-1231 at $pin: the nets without wires are left to the repair sessions"
  } else {
    utl::info FLW 978 "[detailed_route_num_drvs] router markers after the ECO"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# BUILD
# The delay cells are placed at their endpoints.
if {$step eq "build"} {
  set plan [read_plan]
  if {[dict size $plan] == 0} {
    utl::info FLW 975 "0 delay cells inserted, 0.000 um2"
    write_db $results/5_route.odb
    exit
  }
  set inserted {}
  set placed [eco_open]
  set dbu [$block getDbUnitsPerMicron]
  set touched [dict create]
  foreach endpoint [lsort [dict keys $plan]] {
    set pin [endpoint_pin $endpoint]
    if {[$pin is_top_level_port]} {
      set term [$block findBTerm [get_full_name $pin]]
    } else {
      set term [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
    }
    if {$term eq "NULL"} { utl::error FLW 983 "endpoint $endpoint has no terminal in the database" }
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach cell [lreverse [dict get $plan $endpoint]] {
      set inst [insert_delay $endpoint $cell]
      lappend inserted $inst
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set touched [cell_nets [list $inst] $touched]
    }
  }
  utl::info FLW 976 "[dict size $plan] endpoints, [dict size $touched] nets to route again"
  eco_close $placed $inserted $touched 5_5_eco_hold
  report_delay_cells $inserted
  write_db $results/5_route.odb
  exit
}

# PARASITICS
# Planning reads the routed extraction, on which the new short nets are left unannotated. The report extracts
# the ECO'd database once for all its sessions.
source $::env(PFC_FLOW)/routed_rc.tcl
if {$step in {skew legs plan}} {
  read_spef $source_spef
} else {
  read_routed_spef $spef
}

# CONSTRAINTS
read_mode_sdc $mode

# TEST LEGS
# The clock stage aims the delay cells on the test legs on the placement estimate, moved by a routed movement
# taken from older runs (flow/tst_balance.tcl). In run full-2401ac3 the trees moved otherwise: from that
# stage's figures to the routed extraction, the core tree's registers by +17.0 to +30.7 ps, the lnk tree's by
# +6.1 to -1.6 and the ctl tree's by +13.4 to +17.0, so that shift latencies at SS spread 89.5 ps over the
# registers (the lnk tree up to 30 ps below the core tree) and 103.2 ps over the macros. So the first round
# measures each tree in shift at SS on the routed extraction and plans more delay on its leg, and the plan
# sessions then repair hold with those cells in place. As in the clock report, scan_en is freed, since a clock
# gate passes no rising edge to the timer while its test enable is held.
source $::env(PFC_ROOT)/scripts/clock_latency.tcl
set leg_trees {core lnk ctl}
set leg_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_SL}

proc leg_pin {tree} { return u_clk_rst.u_${tree}_mux.u_mux/A1 }

proc leg_arrival {tree} {
  sta::find_timing_cmd 1
  latency [lindex [[endpoint_pin [leg_pin $tree]] vertices] 0] rise tst_clk
}

# The sinks of a tree are found forward from its root buffer through every cell that is no register and no
# macro, up to the next root mux. A register or macro clock pin counts where the timer gives it an active edge.
# Each sink keeps its path: the input pin of every cell that the walk passed through from the root, then its own
# clock pin.
proc tree_sinks {tree} {
  set registers {}
  foreach pin [sta::all_registers -clock_pins] { dict set registers [get_full_name $pin] 1 }
  set root [$::block findInst u_clk_rst.u_${tree}_mux.u_mux.root_buf]
  if {$root eq "NULL"} { utl::error FLW 989 "no root buffer of the $tree tree" }
  set queue {}
  foreach term [$root getITerms] { if {[$term isOutputSignal]} { lappend queue [list [$term getNet] {}] } }
  set seen {}
  set sinks {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net path
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[string match {u_clk_rst.u_*_mux.u_mux} [$inst getName]]} continue
      # The database keeps the escapes of a bus index in an instance name (dm_addr\[562\]) and the timer drops
      # them, so a register is looked up by the timer's name of its pin.
      set pin [sta::find_pin [$inst getName]/[[$term getMTerm] getName]]
      set is_macro [[$inst getMaster] isBlock]
      if {$is_macro || [dict exists $registers [get_full_name $pin]]} {
        set vertex [lindex [$pin vertices] 0]
        set transition [active_transition $vertex]
        if {$transition ne ""} {
          lappend sinks [list $vertex $transition $is_macro [concat $path [list [get_full_name $pin]]]]
          continue
        }
        if {$is_macro} continue
      }
      # Buffers, inverters and clock gates take the clock on A or CLK, as the clock stage's walk does.
      if {[[$term getMTerm] getName] ni {A CLK}} continue
      set below [concat $path [list [get_full_name $pin]]]
      foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend queue [list [$out getNet] $below] } }
    }
  }
  return $sinks
}

# The delay that the skew step (CLOCK SKEW) plans before a pin of the trees, in ps, as it wrote it down. The
# test legs are aimed with it added to every sink below that pin, without the cells in place.
set skew_file $results/5_5_eco_hold_skew.txt
proc skew_delays {} {
  set delays [dict create]
  if {[file exists $::skew_file]} {
    set file [open $::skew_file]
    while {[gets $file line] >= 0} { dict set delays [lindex $line 0] [lindex $line 1] }
    close $file
  }
  return $delays
}

proc path_delay {path delays} {
  set sum 0.0
  foreach pin $path { if {[dict exists $delays $pin]} { set sum [expr {$sum + [dict get $delays $pin]}] } }
  return $sum
}

# Earliest and latest shift latency of each tree's registers and of its macros, in ps.
proc tree_ranges {{delays {}}} {
  sta::find_timing_cmd 1
  set ranges {}
  foreach tree $::leg_trees {
    set values {0 {} 1 {}}
    foreach sink [tree_sinks $tree] {
      lassign $sink vertex transition is_macro path
      set value [latency $vertex $transition tst_clk]
      if {$value ne ""} { dict lappend values $is_macro [expr {$value + [path_delay $path $delays]}] }
    }
    if {[llength [dict get $values 0]] == 0} { utl::error FLW 990 "tst_clk reaches no register of the $tree tree" }
    foreach kind {0 1} {
      set list [dict get $values $kind]
      dict set ranges $tree $kind [expr {[llength $list] ? [list [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]] : {}}]
    }
  }
  return $ranges
}

proc report_ranges {ranges label} {
  foreach tree $::leg_trees {
    set text "$tree tree in shift at SS $label: registers [join [lmap v [dict get $ranges $tree 0] {format %.1f $v}] { to }] ps"
    if {[llength [dict get $ranges $tree 1]]} {
      append text ", macros [join [lmap v [dict get $ranges $tree 1] {format %.1f $v}] { to }] ps"
    }
    utl::info FLW 991 $text
  }
}

# Spread over registers and over macros with delay added to the legs. A delay on the core leg moves the ctl tree
# too, since the ctl mux takes tst_clk from the core root.
proc leg_spreads {ranges core lnk ctl} {
  set shift [dict create core $core lnk $lnk ctl [expr {$core + $ctl}]]
  set spreads {}
  foreach kind {0 1} {
    set ends {}
    foreach tree $::leg_trees {
      foreach value [dict get $ranges $tree $kind] { lappend ends [expr {$value + [dict get $shift $tree]}] }
    }
    lappend spreads [expr {[llength $ends] ? [tcl::mathfunc::max {*}$ends] - [tcl::mathfunc::min {*}$ends] : 0}]
  }
  return $spreads
}

if {$step eq "legs"} {
  unset_case_analysis [get_ports scan_en]
  set delays [skew_delays]
  set ranges [tree_ranges $delays]
  report_ranges $ranges "before, with the skew step's delays"
  # The aim is the least larger of the two spreads; among equal ones, the least difference of the two, so that
  # neither sits at the edge of the other's room; then the least delay. Steps of 2 ps up to 100 ps on each leg.
  set best {}
  for {set core 0} {$core <= 100} {incr core 2} {
    for {set lnk 0} {$lnk <= 100} {incr lnk 2} {
      for {set ctl 0} {$ctl <= 100} {incr ctl 2} {
        lassign [leg_spreads $ranges $core $lnk $ctl] registers macros
        # One key orders by the larger spread, then their difference, then the delay (at most 300 ps).
        set key [expr {round(max($registers, $macros)) * 1000000 + round(abs($registers - $macros)) * 1000 +
          $core + $lnk + $ctl}]
        if {$best eq "" || $key < [lindex $best 0]} { set best [list $key $core $lnk $ctl] }
      }
    }
  }
  lassign $best - core_aim lnk_aim ctl_aim
  lassign [leg_spreads $ranges $core_aim $lnk_aim $ctl_aim] registers macros
  utl::info FLW 992 [format "legs aimed at +%d ps core, +%d lnk, +%d ctl: registers spread %.1f ps, macros %.1f ps" \
    $core_aim $lnk_aim $ctl_aim $registers $macros]

  # Cells go in one by one before the mux leg, largest first. A cell that overshoots what is left by more than
  # 3 ps is swapped for the next smaller one; where even the smallest overshoots by more than it would add, it
  # comes out again. The skew step's plan is kept, and its cells are not put in.
  set plan [read_plan]
  foreach tree $leg_trees aim [list $core_aim $lnk_aim $ctl_aim] {
    set start [leg_arrival $tree]
    set chain {}
    while {$aim - ([leg_arrival $tree] - $start) > 3} {
      if {[llength $chain] == 8} { utl::error FLW 993 "$tree leg: 8 delay cells did not reach +$aim ps" }
      set left [expr {$aim - ([leg_arrival $tree] - $start)}]
      set before [leg_arrival $tree]
      set inst [insert_delay [leg_pin $tree] [lindex $leg_cells 0]]
      foreach cell $leg_cells {
        replace_cell [$inst getName] [get_lib_cells */$cell]
        if {[leg_arrival $tree] - $before <= $left + 3} break
      }
      if {[leg_arrival $tree] - $before - $left > $left} {
        remove_buffers [$inst getName]
        break
      }
      set chain [linsert $chain 0 [[$inst getMaster] getName]]
    }
    if {[llength $chain]} { dict set plan [leg_pin $tree] $chain }
    utl::info FLW 994 [format "%s leg: %d delay cells, +%.1f ps, aimed +%d" $tree [llength $chain] \
      [expr {[leg_arrival $tree] - $start}] $aim]
  }
  report_ranges [tree_ranges $delays] "after, with the skew step's delays"
  write_plan $plan
}

# CLOCK SKEW
# The clock stage judges each tree on the placement estimate, and routing moves its ends again. In run
# full-b030006 the ctl tree left that stage at 80.6 ps of register spread at SS on the extreme-unit pass's own
# measure (97.3 on the clock report's), because the CSR's gated registers behind four clock gates came 40 to 55
# ps before the rest of the tree, and on the routed extraction the ctl tree spread 96.8 ps and the core tree
# 75.9, with the early core registers on a few leaf nets. So the first round starts by measuring each tree in
# func at SS on the routed extraction, and while its register spread exceeds the aim, a cell above the earliest
# register takes delay cells before its clock input, aimed to bring the registers below it to the tree's median
# without passing the tree's latest register less 2 ps: the highest cell of the register's path whose registers
# can take 15 ps or more that way, else its driver (the leaf buffer or clock gate), else the register itself. No
# cell above a macro is moved. A move is kept only if its cells add 1 ps or
# more and the clock pin stays within the slew limit; the step stops when neither the earliest register's driver
# nor the register can move.
# Changing a net drops its routed parasitics, so each move is judged by its chain's own delay added to every
# register below it, the rest of the tree as extracted, and its cells come out again after the measure; the
# plan sessions and the build put them in. The step runs before the test legs' session, which aims the legs with
# these delays added and leaves the cells out, since their nets would have lost their parasitics. The report
# sessions after the build measure the trees again on the new extraction.
set skew_trees {core lnk ctl}
set skew_aim 60
set skew_moves 30
set skew_slew_limit 55
set skew_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_SL}

# Each register sink of a tree in func at SS: its path and its latency, in ps.
proc skew_sinks {tree} {
  sta::find_timing_cmd 1
  set sinks {}
  set macro_pins {}
  foreach sink [tree_sinks $tree] {
    lassign $sink vertex transition is_macro path
    if {$is_macro} {
      foreach pin $path { dict set macro_pins $pin 1 }
      continue
    }
    set value [latency $vertex $transition ${tree}_clk]
    if {$value ne ""} { lappend sinks [list $path $value] }
  }
  if {[llength $sinks] == 0} { utl::error FLW 1001 "${tree}_clk reaches no register of the $tree tree" }
  list $sinks $macro_pins
}

# Earliest, latest and median register latency.
proc skew_range {sinks} {
  set values [lsort -real [lmap sink $sinks { lindex $sink 1 }]]
  list [lindex $values 0] [lindex $values end] [lindex $values [expr {[llength $values] / 2}]]
}

# Earliest and latest register below one pin.
proc below_range {sinks pin} {
  set values [lmap sink $sinks { if {$pin in [lindex $sink 0]} { lindex $sink 1 } else continue }]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc unit_slew {unit} {
  set pin [endpoint_pin $unit]
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# A cell of a move comes out again after the measure: its loads go back on its input net.
proc take_out {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach term [$output getITerms] {
    if {[$term getInst] eq $inst} continue
    $term disconnect
    $term connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The delay of a chain from its farthest cell's input to the clock input before which it stands.
proc chain_delay {chain unit clock} {
  if {[llength $chain] == 0} { return 0 }
  sta::find_timing_cmd 1
  set vertex [lindex [[endpoint_pin $unit] vertices] 0]
  set transition [active_transition $vertex]
  if {$transition eq ""} { set transition rise }
  set input [lindex [[sta::find_pin [[lindex $chain 0] getName]/A] vertices] 0]
  set at_unit [latency $vertex $transition $clock]
  set at_input [latency $input $transition $clock]
  if {$at_unit eq "" || $at_input eq ""} { utl::error FLW 1003 "$clock does not reach $unit through its delay cells" }
  expr {$at_unit - $at_input}
}

proc report_skew {label} {
  foreach tree $::skew_trees {
    lassign [skew_range [lindex [skew_sinks $tree] 0]] low high
    utl::info FLW 1002 [format "%s tree in func at SS %s: registers %.1f to %.1f ps, spread %.1f" $tree $label \
      $low $high [expr {$high - $low}]]
  }
}

if {$step eq "skew"} {
  set plan [dict create]
  set delays [dict create]
  foreach tree $skew_trees {
    set clock ${tree}_clk
    lassign [skew_sinks $tree] sinks macro_pins
    lassign [skew_range $sinks] low high middle
    set start_spread [expr {$high - $low}]
    utl::info FLW 1002 [format "%s tree in func at SS before: registers %.1f to %.1f ps, spread %.1f" $tree $low \
      $high $start_spread]
    for {set move 0} {$move < $skew_moves && $high - $low > $skew_aim} {incr move} {
      set path {}
      foreach sink $sinks { if {[lindex $sink 1] == $low} { set path [lindex $sink 0]; break } }
      # The highest pin of the path that can take 15 ps or more, else the driver or the register itself.
      set pick ""
      foreach unit [lrange $path 0 end-2] {
        if {[dict exists $macro_pins $unit] || [dict exists $plan $unit]} continue
        lassign [below_range $sinks $unit] unit_low unit_high
        set aim [expr {min($middle - $unit_low, $high - 2 - $unit_high)}]
        if {$aim >= 15} { set pick $unit; break }
      }
      foreach unit [expr {$pick eq "" ? [lrange $path end-1 end] : {}}] {
        if {[dict exists $macro_pins $unit] || [dict exists $plan $unit]} continue
        lassign [below_range $sinks $unit] unit_low unit_high
        set aim [expr {min($middle - $unit_low, $high - 2 - $unit_high)}]
        if {$aim >= 3} { set pick $unit; break }
      }
      if {$pick eq ""} {
        utl::info FLW 1004 [format "%s at %.1f ps: neither its driver nor itself can move" [lindex $path end] $low]
        break
      }
      set chain {}
      while {$aim - [chain_delay $chain $pick $clock] > 3 && [llength $chain] < $chain_limit} {
        set before [chain_delay $chain $pick $clock]
        set left [expr {$aim - $before}]
        set inst [insert_delay $pick [lindex $skew_cells 0]]
        lappend chain $inst
        foreach cell $skew_cells {
          replace_cell [$inst getName] [get_lib_cells */$cell]
          if {[chain_delay $chain $pick $clock] - $before <= $left + 3} break
        }
        if {[chain_delay $chain $pick $clock] - $before - $left > $left} {
          take_out $inst
          set chain [lrange $chain 0 end-1]
          break
        }
      }
      set delay [chain_delay $chain $pick $clock]
      set slew [unit_slew $pick]
      set masters [lreverse [lmap inst $chain { [$inst getMaster] getName }]]
      foreach inst [lreverse $chain] { take_out $inst }
      set text [format "%s, %.1f to %.1f ps below it, aimed +%.1f: %d delay cells, +%.1f ps, slew %.1f ps" \
        $pick $unit_low $unit_high $aim [llength $masters] $delay $slew]
      if {[llength $masters] == 0 || $delay < 1 || $unit_high + $delay > $high + 0.5 || $slew > $skew_slew_limit} {
        utl::info FLW 1004 "$text, not kept"
        break
      }
      dict set plan $pick $masters
      dict set delays $pick $delay
      set sinks [lmap sink $sinks {
        lassign $sink path value
        list $path [expr {$pick in $path ? $value + $delay : $value}]
      }]
      lassign [skew_range $sinks] low high middle
      utl::info FLW 1004 [format "%s; %s spread %.1f ps" $text $tree [expr {$high - $low}]]
    }
    utl::info FLW 1002 [format "%s tree in func at SS with the planned cells: registers %.1f to %.1f ps, spread %.1f" \
      $tree $low $high [expr {$high - $low}]]
  }
  write_plan $plan
  set file [open $skew_file w]
  dict for {pin delay} $delays { puts $file [list $pin [format %.1f $delay]] }
  close $file
}

# PLAN IN ONE MODE AND CORNER
# The plan of the earlier sessions is applied first. Each endpoint below the margin then takes delay cells,
# the smallest one that reaches the margin or else the largest, until it holds. An endpoint whose setup would
# fall below its margin gives back its last cells.
if {$step eq "plan"} {
  set plan [read_plan]
  set made [apply_plan $plan]
  report_figures 974 before

  set ends [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack]
  set failing [lsort [lmap end $ends { get_full_name [$end pin] }]]
  foreach endpoint $failing {
    set chain [expr {[dict exists $made $endpoint] ? [dict get $made $endpoint] : {}}]
    while {[hold_slack $endpoint] < $hold_margin && [llength $chain] < $chain_limit} {
      set inst [insert_delay $endpoint [lindex $delay_cells end]]
      set chain [linsert $chain 0 $inst]
      foreach cell $delay_cells {
        replace_cell [$inst getName] [get_lib_cells */$cell]
        if {[hold_slack $endpoint] >= $hold_margin} break
      }
    }
    dict set made $endpoint $chain
    utl::info FLW 979 [format "%s: %d delay cells, hold %.1f ps" $endpoint [llength $chain] \
      [expr {[hold_slack $endpoint]}]]
  }

  dict for {endpoint chain} $made {
    if {[is_leg $endpoint] || [is_skew $endpoint]} continue
    while {[llength $chain] > 0 && [setup_slack $endpoint] < $setup_margin} {
      set inst [lindex $chain end]
      set index [lsearch -exact $delay_cells [[$inst getMaster] getName]]
      if {$index > 0} {
        replace_cell [$inst getName] [get_lib_cells */[lindex $delay_cells $index-1]]
      } else {
        remove_buffers [$inst getName]
        set chain [lrange $chain 0 end-1]
      }
      utl::warn FLW 980 [format "%s: delay cut to keep setup, %.1f ps" $endpoint [expr {[setup_slack $endpoint]}]]
    }
    dict set made $endpoint $chain
  }

  report_figures 974 after
  set plan [dict create]
  dict for {endpoint chain} $made {
    if {[llength $chain]} { dict set plan $endpoint [lmap inst $chain { [$inst getMaster] getName }] }
  }
  write_plan $plan
}

# REPORT
if {$step eq "report"} {
  report_figures 974 after
  foreach endpoint [lsort [dict keys [read_plan]]] {
    if {[is_leg $endpoint] || [is_skew $endpoint]} continue
    utl::info FLW 981 [format "%s: hold %.1f ps, setup %.1f ps" $endpoint [expr {[hold_slack $endpoint]}] \
      [expr {[setup_slack $endpoint]}]]
  }
  if {$mode eq "shift" && $corner eq "slow"} {
    unset_case_analysis [get_ports scan_en]
    report_ranges [tree_ranges] "after the build"
  }
  if {$mode eq "func" && $corner eq "slow"} { report_skew "after the build" }
}
