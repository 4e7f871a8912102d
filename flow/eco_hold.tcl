set results $::env(RESULTS_DIR)
set step $::env(PFC_ECO_HOLD_STEP)
set mode func
set corner slow
if {$step in {plan report}} {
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
# names it "hold" and a serial number, as its own hold buffers, so that the cell mix counts it with them.
proc insert_delay {endpoint cell} {
  set buffer [insert_buffer -buffer_cell [get_lib_cells */$cell] -load_pins [endpoint_pin $endpoint] -buffer_name hold]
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

# BUILD
# The delay cells are placed at their endpoints and legalised with every other cell locked. The nets that they
# split lose their wires and are routed again, but the router still works over the whole block.
if {$step eq "build"} {
  set plan [read_plan]
  if {[dict size $plan] == 0} {
    utl::info FLW 975 "0 delay cells inserted, 0.000 um2"
    write_db $results/5_route.odb
    exit
  }
  set inserted {}
  remove_fillers
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $layers $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $layers
  global_route -start_incremental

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
      foreach inst_term [$inst getITerms] {
        set net [$inst_term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
      }
    }
  }
  utl::info FLW 976 "[dict size $plan] endpoints, [dict size $touched] nets to route again"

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
  # the worker's box, so the points that it computes on the routed block differ from those of the wire. Run
  # full-a2e5f9d stopped after three attempts, each on the scan enable pin of a flop 6 to 94 um from any new
  # cell, and a fourth, with all 1,505 scan enable nets routed again, on a scan input pin. So after the first
  # such stop every signal net loses its wires and is routed again on its global-route guides, as the block was
  # first routed; each later stop reroutes only the reported nets, up to six attempts in all. The stored access
  # points can't be reused with -no_pin_access, because the router then crashes on the new cells, which have
  # none.
  set droute_log $::env(REPORTS_DIR)/5_5_eco_hold_droute.log
  set droute_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_hold_drc.rpt -droute_end_iter 64 -verbose 1]
  set rerouted 0
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $droute_log [list detailed_route {*}$droute_args]} message]} break
    if {$attempt == 6 || ![regexp {DRT-1231} $message]} { utl::error FLW 977 "detailed routing failed: $message" }
    if {!$rerouted} {
      set rerouted 1
      set guided 0
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {[llength [$net getGuides]] > 0} { incr guided }
      }
      utl::warn FLW 988 "DRT-1231 in attempt $attempt: every signal net is routed again, $guided on their guides"
      continue
    }
    set file [open $droute_log]
    set cleared 0
    foreach {match name} [regexp -all -inline {Pin (\S+) does not have access point} [read $file]] {
      set inst [$block findInst [string range $name 0 [string last / $name]-1]]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [string last / $name]+1 end]]}]
      if {$term ne "NULL" && [$term getNet] ne "NULL" && [[$term getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$term getNet] getWire]
        incr cleared
      }
    }
    close $file
    if {$cleared == 0} { utl::error FLW 982 "detailed routing stopped on a pin that has no routed net" }
  }
  set markers [detailed_route_num_drvs]
  utl::info FLW 978 "$markers router markers after the ECO"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  report_delay_cells $inserted
  write_db $results/5_route.odb
  exit
}

# PARASITICS
# Planning reads the routed extraction, on which the new short nets are left unannotated. The report extracts
# the ECO'd database once for all its sessions.
source $::env(PFC_FLOW)/routed_rc.tcl
if {$step eq "plan"} {
  read_spef $source_spef
} else {
  read_routed_spef $spef
}

# CONSTRAINTS
read_mode_sdc $mode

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
    utl::info FLW 981 [format "%s: hold %.1f ps, setup %.1f ps" $endpoint [expr {[hold_slack $endpoint]}] \
      [expr {[setup_slack $endpoint]}]]
  }
}
