set results $::env(RESULTS_DIR)
read_db $::env(PFC_ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START CELLS LOCKED
remove_fillers
set start_cells [lmap inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set inst
}]
foreach inst $start_cells { $inst setPlacementStatus LOCKED }
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental

# NETLIST
source $::env(PFC_FLOW)/eco1_netlist.tcl
write_db $results/5_1_eco1_netlist.odb
# A trial may stop after the netlist, the placement or the choice of nets to route again.
set stop [expr {[info exists ::env(PFC_ECO_STOP)] ? $::env(PFC_ECO_STOP) : ""}]
if {$stop eq "netlist"} exit

# PLACEMENT
# New cells start at the mean place of what they connect to, and only they move.
set new_cells [lmap inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE"} continue
  set inst
}]
foreach inst $new_cells { $inst setPlacementStatus PLACED }

# The copied cells keep the sizes that synthesis gave them. A slew repair here (repair_design with every start
# net held by dont_touch, 8 buffers on 4 new nets) was taken out when its database hung filler_placement, but
# the database without it hung there too (runs/eco1.rst), so the repair belongs back in.
detailed_placement
foreach inst $start_cells { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst $new_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
utl::info FLW 996 "[llength $new_cells] new cells placed, [llength $start_cells] start cells locked"
write_db $results/5_2_eco1_place.odb
if {$stop eq "place"} exit

# NEIGHBOURS
# Cells that abut a new one may lose pin access on their routed wires, so their nets are routed again too. The
# new cells are binned on a 10 um grid, and each cell is compared only with those in its own bins.
set bin [expr {10 * $dbu}]
set bins [dict create]
foreach inst $new_cells {
  set box [$inst getBBox]
  set near [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
  for {set x [expr {[lindex $near 0] / $bin}]} {$x <= [lindex $near 2] / $bin} {incr x} {
    for {set y [expr {[lindex $near 1] / $bin}]} {$y <= [lindex $near 3] / $bin} {incr y} { dict lappend bins $x,$y $near }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set nears {}
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      if {[dict exists $bins $x,$y]} { lappend nears {*}[dict get $bins $x,$y] }
    }
  }
  set beside 0
  foreach near $nears {
    lassign $near left bottom right top
    if {[$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] >= $bottom && [$box yMin] <= $top} {
      set beside 1
      break
    }
  }
  if {!$beside} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
set file [open $results/eco1_rerouted.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
close $file
utl::info FLW 997 "[dict size $touched] nets routed again"
if {$stop eq "neighbours"} exit

# ROUTING
global_route -end_incremental
set droute_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco1_drc.rpt -droute_end_iter 64 -verbose 1]
if {[catch {detailed_route {*}$droute_args} message]} {
  if {![regexp {DRT-1231} $message]} { utl::error FLW 998 "detailed routing failed: $message" }
  # A pin without access point beside the new cells: every signal net is routed again on its guides.
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  utl::warn FLW 999 "DRT-1231: every signal net is routed again"
  detailed_route {*}$droute_args
}

# ANTENNAS
# Rerouted long nets can break the antenna rule again: diodes, then the router again, up to three rounds.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$droute_args
  incr antenna_rounds
}
utl::info FLW 1000 "[detailed_route_num_drvs] router markers after the ECO, $antenna_rounds antenna rounds"

# The fill goes in a session of its own (flow/eco1_fill.tcl), which reads the routed database afresh.
write_db $results/5_3_eco1_route.odb
