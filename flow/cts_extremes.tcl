# EXTREME UNITS
# After the moves toward the median, the skew of each domain was still set by a few units at either end (run
# full-717e92d at the clock stage: 8 of 12,656 core registers outside 324 to 385 ps, and in ctl two clock gates
# 40 ps early and two 30 ps late), each on a net that the rounds above cannot reach. Here the earliest or the
# latest unit, whichever lies further from the median, moves to one of the three tree nets within 50 um whose
# arrivals bring it nearest the median, tried best first, and an early unit with no such net gets a BUFx4 in
# front of it. A move is timed at once, and kept only if the unit comes nearer the median, the domain's range
# of register latencies does not widen, and no clock pin on either net goes over the slew limit.
# Only the best net was tried until run full-a2e5f9d. There the four latest core registers (407.7 ps at SS on
# the estimate, 24 ps after the next, and 370.3 ps on the extraction, where they alone set the skew of 87.3 ps
# and the insertion delay) each found a best net whose move broke the slew limit, and no core move was kept.
# On that run's clock-stage database the second net of the ranking took each of the four (runs/clock_rework.rst).
set extreme_reach [expr {50 * [$block getDbUnitsPerMicron]}]
set extreme_fanout 16
set extreme_moves 40
set extreme_tries 3
# Each trial times the block again (about a minute at the clock stage), so a domain gets 40 trials in all.
set extreme_trials 40
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]

# Every register clock pin of one tree with its latency, and the unit that carries it: the register itself
# where it hangs on a tree net, or the leaf buffer or clock gate above it.
proc domain_units {root_net clock corner} {
  set units {}
  foreach {net clocks_registers} [tree_nets $root_net] {
    foreach iterm [$net getITerms] {
      if {![is_unit $iterm]} continue
      set latencies [unit_latencies $iterm $clock $corner]
      if {[llength $latencies]} {
        lappend units [list $iterm $net [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
      }
    }
  }
  return $units
}

proc spread {units} {
  set low [tcl::mathfunc::min {*}[lmap unit $units { lindex $unit 2 }]]
  set high [tcl::mathfunc::max {*}[lmap unit $units { lindex $unit 3 }]]
  list $low $high
}

proc slew_ok {net limit} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
    if {[get_property $pin slew_max_rise] * 1.0 > $limit} { return 0 }
  }
  return 1
}

foreach name {core lnk ctl} {
  set clock ${name}_clk
  set root_net [[[$block findInst u_clk_rst.u_${name}_mux.u_mux.root_buf] findITerm Y] getNet]
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set units [domain_units $root_net $clock $slow_corner]
  lassign [spread $units] low high
  set start [expr {$high - $low}]
  set tried {}
  set kept 0
  set added 0
  set buffered {}
  set trials 0
  for {set move 0} {$move < $extreme_moves && $trials < $extreme_trials} {incr move} {
    set all {}
    foreach unit $units { lappend all [lindex $unit 2] [lindex $unit 3] }
    set target [median $all]
    lassign [spread $units] low high

    # The unit further from the median, not tried before
    set pick ""
    set pick_error 0
    foreach unit $units {
      lassign $unit iterm net unit_low unit_high
      set key [[$iterm getInst] getName]
      if {[dict exists $tried $key]} continue
      foreach {edge value} [list $low $unit_low $high $unit_high] {
        if {abs($value - $edge) > 0.05} continue
        if {abs($value - $target) > $pick_error} {
          set pick $unit
          set pick_error [expr {abs($value - $target)}]
        }
      }
    }
    if {$pick eq ""} break
    lassign $pick iterm net unit_low unit_high
    dict set tried [[$iterm getInst] getName] 1
    set arrival [iterm_latency $iterm $clock $slow_corner]
    if {$arrival eq ""} continue
    set own_delay [expr {($unit_low + $unit_high) / 2.0 - $arrival}]

    # Tree nets nearer the median, best first
    lassign [centre [$iterm getBBox]] x y
    set inst [$iterm getInst]
    set own_output ""
    if {[is_buffer $inst]} { set own_output [[$inst findITerm Y] getNet] }
    set errors {}
    foreach {candidate clocks_registers} [tree_nets $root_net] {
      if {$candidate eq $net || $candidate eq $own_output} continue
      if {[llength [$candidate getITerms]] > $extreme_fanout} continue
      foreach load [$candidate getITerms] {
        if {![$load isInputSignal]} continue
        lassign [centre [$load getBBox]] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$distance > $extreme_reach} continue
        set value [iterm_latency $load $clock $slow_corner]
        if {$value eq ""} continue
        set error [expr {abs($value + $skew_weight * $distance + $own_delay - $target)}]
        if {$error < $pick_error && (![dict exists $errors $candidate] || $error < [dict get $errors $candidate])} {
          dict set errors $candidate $error
        }
      }
    }
    set ranked {}
    foreach pair [lsort -real -index 1 [lmap {candidate error} $errors { list $candidate $error }]] {
      set candidate [lindex $pair 0]
      if {[llength $ranked] < $extreme_tries && ![below $candidate $inst]} { lappend ranked $candidate }
    }
    set delay_buffer ""
    if {[llength $ranked] == 0} {
      # An early unit with no nearer net gets a clock buffer in front of it instead, up to three in a row.
      if {abs($unit_low - $low) > 0.05 || [dict exists $buffered [$inst getName]] && [dict get $buffered [$inst getName]] >= 3} continue
      set delay_buffer [odb::dbInst_create $block $delay_master ${name}_skew_delay_$move]
      set buffer_net [odb::dbNet_create $block ${name}_skew_delay_$move]
      $buffer_net setSigType CLOCK
      [$delay_buffer findITerm A] connect $net
      [$delay_buffer findITerm Y] connect $buffer_net
      lassign [$inst getLocation] inst_x inst_y
      $delay_buffer setLocation $inst_x $inst_y
      $delay_buffer setPlacementStatus PLACED
      set ranked [list $buffer_net]
    }

    # Each move is timed at once, and taken back unless the unit comes nearer the median without widening the
    # range or breaking the slew limit. The next net in the ranking is then tried.
    foreach best $ranked {
      if {[incr trials] > $extreme_trials} break
      $iterm disconnect
      $iterm connect $best
      estimate_parasitics -placement
      sta::find_timing_cmd 1
      set trial [domain_units $root_net $clock $slow_corner]
      lassign [spread $trial] new_low new_high
      set moved_error $pick_error
      foreach unit $trial {
        if {[lindex $unit 0] ne $iterm} continue
        set moved_error [expr {max(abs([lindex $unit 2] - $target), abs([lindex $unit 3] - $target))}]
      }
      if {$new_high <= $high + 0.5 && $new_low >= $low - 0.5 && $moved_error < $pick_error - 2 &&
          [slew_ok $best $skew_slew_limit] && [slew_ok $net $skew_slew_limit]} {
        set units $trial
        incr kept
        if {$delay_buffer ne ""} {
          incr added
          dict incr buffered [$inst getName]
          dict unset tried [$inst getName]
        }
        break
      }
      $iterm disconnect
      $iterm connect $net
      if {$delay_buffer ne ""} {
        odb::dbInst_destroy $delay_buffer
        odb::dbNet_destroy $best
      }
      estimate_parasitics -placement
      sta::find_timing_cmd 1
    }
  }
  lassign [spread $units] low high
  utl::info FLW 957 "$clock: [format %.1f $start] ps of spread at SS, [format %.1f [expr {$high - $low}]] ps after $kept moves of extreme units, $added of them behind a new buffer"
}
