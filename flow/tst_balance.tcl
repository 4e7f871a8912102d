set results $::env(RESULTS_DIR)
read_db $results/4_cts.odb
set block [ord::get_db_block]

# SHIFT MODE AT SS
source $::env(PFC_FLOW)/corner_libs.tcl
read_corner_libs slow
set ::clock_tree_built 1
read_sdc $::env(PFC_ROOT)/constraints/shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(PFC_ROOT)/scripts/clock_latency.tcl
sta::find_timing_cmd 1

# TREE OF EACH REGISTER
# A clock net belongs to the tree whose root buffer it is reached from, through buffers, inverters and gates.
set trees {core lnk ctl}
set root_of {}
foreach tree $trees {
  dict set root_of u_clk_rst.u_${tree}_mux.u_mux.root_buf $tree
}
set net_tree {}

proc tree_of {net} {
  set name [$net getName]
  if {[dict exists $::net_tree $name]} { return [dict get $::net_tree $name] }
  dict set ::net_tree $name ""
  set driver [$net getFirstOutput]
  set tree ""
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[dict exists $::root_of [$inst getName]]} {
      set tree [dict get $::root_of [$inst getName]]
    } else {
      foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set tree [tree_of [$input getNet]]
          break
        }
      }
    }
  }
  dict set ::net_tree $name $tree
  return $tree
}

proc tree_ranges {} {
  sta::find_timing_cmd 1
  set ranges {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
    set tree [tree_of [$iterm getNet]]
    if {$tree eq ""} continue
    set vertex [lindex [$pin vertices] 0]
    set transition [active_transition $vertex]
    if {$transition eq ""} continue
    set value [latency $vertex $transition tst_clk]
    if {$value eq ""} continue
    if {![dict exists $ranges $tree]} {
      dict set ranges $tree [list $value $value]
    } else {
      lassign [dict get $ranges $tree] low high
      dict set ranges $tree [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
    }
  }
  foreach tree $::trees {
    if {![dict exists $ranges $tree]} { utl::error FLW 980 "tst_clk reaches no register of the $tree tree" }
  }
  return $ranges
}

# DELAYS ON THE TEST LEGS
# tst_clk enters the core and lnk root muxes on their A1 legs, and the ctl mux takes it from the core root, so a
# delay on the core leg moves the ctl tree too. The legs carry a clock only in shift mode. The delays are chosen
# in steps of 4 ps to give the smallest spread of shift latencies over every register.

# ROUTED MOVEMENT
# The placement estimate puts every clock wire on M5. From this report after the delay cells to the routed
# extraction, shift latencies at SS moved by -35.4 to -33.9 ps on the core tree, -8.9 to -5.8 ps on the lnk
# tree and +1.7 to +3.3 ps on the ctl tree in run full-a0a95d2 (earliest and latest register), and by -31.5
# to -28.2, -6.3 to -3.8 and -3.1 to -0.8 ps in run full-a2e5f9d (routed, before its hold ECO). So the lnk
# and ctl trees, balanced onto the core tree's range here, ended up to 15 ps above it (tst_clk skew 98.4 and
# 95.3 ps against the core tree's own 83.4 and 87.4). The delays are chosen on ranges moved by each tree's mean
# movement over both runs.
set movement {core -32.3 lnk -6.2 ctl 0.3}
set ranges [tree_ranges]
foreach tree $trees {
  lassign [dict get $ranges $tree] low high
  utl::info FLW 981 "$tree tree in shift at SS: [format %.1f $low] to [format %.1f $high] ps"
  set shift [dict get $movement $tree]
  dict set ranges $tree [list [expr {$low + $shift}] [expr {$high + $shift}]]
}
lassign [dict get $ranges core] core_low core_high
lassign [dict get $ranges lnk] lnk_low lnk_high
lassign [dict get $ranges ctl] ctl_low ctl_high
proc cost_below {cost best} {
  foreach a $cost b [lrange $best 0 [llength $cost]-1] {
    if {$a != $b} { return [expr {$a < $b}] }
  }
  return 0
}
set best {}
for {set core 0} {$core <= 200} {incr core 4} {
  for {set lnk 0} {$lnk <= 200} {incr lnk 4} {
    for {set ctl 0} {$ctl <= 200} {incr ctl 4} {
      set high [expr {max($core_high + $core, $ctl_high + $core + $ctl, $lnk_high + $lnk)}]
      set low [expr {min($core_low + $core, $ctl_low + $core + $ctl, $lnk_low + $lnk)}]
      # Among equal spreads, each tree's range as near the middle of the whole as it can be, so that an error
      # in the movement above moves no tree past either end; then the least delay.
      set middle [expr {($high + $low) / 2.0}]
      set off_centre [expr {round(abs(($core_low + $core_high) / 2.0 + $core - $middle) +
        abs(($ctl_low + $ctl_high) / 2.0 + $core + $ctl - $middle) +
        abs(($lnk_low + $lnk_high) / 2.0 + $lnk - $middle))}]
      set cost [list [expr {round($high - $low)}] $off_centre [expr {$core + $lnk + $ctl}]]
      if {$best eq "" || [cost_below $cost $best]} { set best [concat $cost $core $lnk $ctl] }
    }
  }
}
lassign $best spread off_centre total core_delay lnk_delay ctl_delay
utl::info FLW 982 "aimed delays: core leg $core_delay, lnk leg $lnk_delay, ctl leg $ctl_delay ps, spread $spread ps\
  after the movement, trees $off_centre ps off the middle in all"

# DELAY CELLS
# Cells go in front of the mux leg one by one, largest first. A cell that overshoots the remaining delay by more
# than 3 ps is swapped for the next smaller one. Where even the smallest overshoots by more than the delay that
# it was to add, it comes out again, so that the leg ends nearest its aim. Run full-233e33c's legs, built
# without this, overshot by 16.1 and 14.3 ps; on its clock stage they now end at 72.0 and 58.8 ps, aimed at 76
# and 64.
set cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_SL}
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc leg_arrival {pin_name} {
  sta::find_timing_cmd 1
  set pin [sta::find_pin $pin_name]
  latency [lindex [$pin vertices] 0] rise tst_clk
}

set added 0
foreach {tree aim} [list core $core_delay lnk $lnk_delay ctl $ctl_delay] {
  set pin_name u_clk_rst.u_${tree}_mux.u_mux/A1
  set mux [$block findInst u_clk_rst.u_${tree}_mux.u_mux]
  lassign [$mux getLocation] x y
  set start [leg_arrival $pin_name]
  set count 0
  while {[leg_arrival $pin_name] - $start < $aim - 3} {
    if {[incr count] > 12} { utl::error FLW 987 "$tree leg: 12 delay cells did not reach $aim ps" }
    set remaining [expr {$aim - ([leg_arrival $pin_name] - $start)}]
    set before [leg_arrival $pin_name]
    set buffer [insert_buffer -buffer_cell [get_lib_cells */[lindex $cells 0]] -load_pins [sta::find_pin $pin_name] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name tst_delay -net_name tst_delay]
    set inst [$block findInst [get_full_name $buffer]]
    foreach cell $cells {
      $inst swapMaster [$db findMaster $cell]
      if {[leg_arrival $pin_name] - $before <= $remaining + 3} break
    }
    if {[leg_arrival $pin_name] - $before - $remaining > $remaining} {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
          $load disconnect
          $load connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      break
    }
    incr added
  }
  utl::info FLW 983 "$tree leg: [format %.1f [expr {[leg_arrival $pin_name] - $start}]] ps added, aimed $aim ps"
}
utl::info FLW 984 "$added delay cells on the test legs"

set ranges [tree_ranges]
set low 1e9
set high -1e9
foreach tree $trees {
  lassign [dict get $ranges $tree] tree_low tree_high
  utl::info FLW 985 "$tree tree in shift at SS now: [format %.1f $tree_low] to [format %.1f $tree_high] ps"
  set low [expr {min($low, $tree_low)}]
  set high [expr {max($high, $tree_high)}]
}
utl::info FLW 986 "shift latency spread at SS [format %.1f [expr {$high - $low}]] ps on the placement estimate"

detailed_placement
check_placement -verbose
source $::env(PFC_FLOW)/check_supply.tcl
write_db $results/4_cts.odb
