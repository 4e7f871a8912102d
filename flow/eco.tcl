set results $::env(RESULTS_DIR)
set step $::env(PFC_ECO_STEP)
set mode func
set corner slow
if {$step eq "hold"} {
  set mode $::env(PFC_ECO_MODE)
  set corner $::env(PFC_ECO_CORNER)
}
set swap_file $results/5_4_eco_swaps.txt
set block_file $results/5_4_eco_blocked.txt

# DATABASE
# Every session starts from the router's database, so that the stage always runs again from the same point.
read_db $results/5_3_fillcell.odb
set block [ord::get_db_block]

# LIBRARIES
source $::env(PFC_FLOW)/corner_libs.tcl
read_corner_libs $corner

# PARASITICS
# A swap between Vt flavours keeps every wire, so one extraction of the routed database serves all sessions.
source $::env(PFC_FLOW)/routed_rc.tcl
read_routed_spef $results/5_4_eco.spef

# CONSTRAINTS
read_mode_sdc $mode

proc report_electrical {label} {
  utl::info FLW 961 "$label $::mode $::corner: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
}

# The flow counts SLVT by cells, and the area share is given beside it. Fillers and decaps are left out and taps
# count as area only, as in the project's own cell mix script.
proc report_slvt {label} {
  set cells 0
  set slvt_cells 0
  set area 0
  set slvt_area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set size [expr {[$master getWidth] * [$master getHeight]}]
    set slvt [string match *_ASAP7_75t_SL [$master getName]]
    incr area $size
    if {$slvt} { incr slvt_area $size }
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    incr slvt_cells $slvt
  }
  utl::info FLW 962 [format "%s SLVT: %d of %d cells (%.2f%%), %.2f%% of standard-cell area" $label \
    $slvt_cells $cells [expr {100.0 * $slvt_cells / $cells}] [expr {100.0 * $slvt_area / $area}]]
}

# SWAPS
# The swap list holds one line per instance: its name, its routed master and its SLVT twin.
proc swap {name master_name} {
  set inst [$::block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 963 "cannot make $name a $master_name"
  }
}

proc apply_swaps {swaps} {
  dict for {name masters} $swaps {
    lassign $masters routed twin
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $routed} {
      utl::error FLW 964 "$name is not the $routed that the swap list expects"
    }
    swap $name $twin
  }
}

proc read_swaps {} {
  set swaps [dict create]
  set file [open $::swap_file]
  while {[gets $file line] >= 0} { dict set swaps [lindex $line 0] [lrange $line 1 2] }
  close $file
  return $swaps
}

proc write_swaps {swaps} {
  set file [open $::swap_file.part w]
  dict for {name masters} $swaps { puts $file [list $name {*}$masters] }
  close $file
  file rename -force $::swap_file.part $::swap_file
}

proc read_blocked {} {
  set blocked [dict create]
  if {[file exists $::block_file]} {
    set file [open $::block_file]
    while {[gets $file name] >= 0} { dict set blocked $name 1 }
    close $file
  }
  return $blocked
}

# Only combinational cells between the path's start and end are taken. Hold buffers and clock cells keep their
# flavour, because their delay is what they are there for.
proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} { return "" }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|HB)} $base] || [regexp {^hold[0-9]+$} [$inst getName]]} { return "" }
  if {[$inst isDoNotTouch]} { return "" }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
  }
  set twin ${base}_ASAP7_75t_SL
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0} { return "" }
  return $twin
}

# The cells between a path's start and end, each with its delay on the path.
proc path_cells {pins} {
  set start [[lindex $pins end] instance]
  set cells {}
  for {set index 1} {$index < [llength $pins] - 1} {incr index} {
    set pin [lindex $pins $index]
    if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port] || [$pin instance] eq $start} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set input [lindex $pins $index+1]
    set delay 0.0
    if {[$input instance] eq [$pin instance]} {
      set out [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
      set in [tcl::mathfunc::max [get_property $input arrival_max_rise] [get_property $input arrival_max_fall]]
      set delay [tcl::mathfunc::max 0.0 [expr {$out - $in}]]
    }
    lappend cells [list $inst $delay]
  }
  return $cells
}

# Each failing path takes swaps in the order of their expected gain until its deficit is covered. At the slow
# corner an SLVT cell is about 35% faster than its RVT twin and 17% faster than its LVT twin.
proc setup_swaps {swaps blocked margin} {
  for {set pass 1} {$pass <= 40} {incr pass} {
    set ends [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack]
    if {[llength $ends] == 0} break

    # The timer drops its paths on a swap or an arrival query, so every path is read first.
    set paths [lmap end $ends { list [expr {[$end slack] * 1e12}] [[$end path] pins] }]
    set paths [lmap path $paths { list [lindex $path 0] [path_cells [lindex $path 1]] }]
    set touched [dict create]
    set made 0
    foreach path $paths {
      lassign $path slack cells
      set fresh 1
      foreach cell $cells { if {[dict exists $touched [[lindex $cell 0] getName]]} { set fresh 0 } }
      if {!$fresh} continue

      set choices {}
      foreach cell $cells {
        lassign $cell inst delay
        set name [$inst getName]
        if {[dict exists $swaps $name] || [dict exists $blocked $name]} continue
        set twin [slvt_twin $inst]
        if {$twin eq ""} continue
        set factor [expr {[string match *_R [[$inst getMaster] getName]] ? 0.35 : 0.17}]
        lappend choices [list [expr {$delay * $factor}] $name $twin]
      }
      set deficit [expr {$margin - $slack}]
      foreach choice [lsort -real -decreasing -index 0 $choices] {
        if {$deficit <= 0} break
        lassign $choice gain name twin
        dict set swaps $name [list [[[$::block findInst $name] getMaster] getName] $twin]
        swap $name $twin
        dict set touched $name 1
        set deficit [expr {$deficit - $gain}]
        incr made
      }
    }
    utl::info FLW 965 "setup pass $pass: [llength $paths] endpoints below $margin ps, $made swaps, [dict size $swaps] in all"
    if {$made == 0} break
  }
  return $swaps
}

# A swap breaks hold where an endpoint in its fanout fails and is worse than with the routed masters. Each
# swapped cell on such an endpoint's worst hold path is taken back and blocked.
proc hold_endpoint_slacks {ends} {
  return [lmap pin $ends {
    set slack [get_property $pin slack_min]
    expr {[string is double -strict $slack] ? $slack : 1e30}
  }]
}

proc output_pins {name} {
  set pins {}
  set iterator [[sta::find_instance $name] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] eq "output"} { lappend pins $pin }
  }
  $iterator finish
  return $pins
}

proc undo_hold_breaks {swaps_name blocked_name} {
  upvar 1 $swaps_name swaps $blocked_name blocked
  if {[dict size $swaps] == 0} { return 0 }
  set outputs {}
  dict for {name masters} $swaps { lappend outputs {*}[output_pins $name] }
  set ends [get_fanout -from $outputs -endpoints_only -flat]

  dict for {name masters} $swaps { swap $name [lindex $masters 0] }
  set before [hold_endpoint_slacks $ends]
  dict for {name masters} $swaps { swap $name [lindex $masters 1] }

  set undone 0
  while 1 {
    set taken 0
    set worse 0
    foreach pin $ends routed $before after [hold_endpoint_slacks $ends] {
      if {$after >= 0 || $after >= $routed} continue
      incr worse
      set end [lindex [sta::find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
      foreach cell [path_cells [[$end path] pins]] {
        set name [[lindex $cell 0] getName]
        if {![dict exists $swaps $name]} continue
        swap $name [lindex [dict get $swaps $name] 0]
        dict unset swaps $name
        dict set blocked $name 1
        incr taken
      }
    }
    incr undone $taken
    if {$taken == 0} break
  }
  utl::info FLW 966 "$::mode $::corner hold: [llength $ends] endpoints behind the swaps, $undone swaps taken back,\
    $worse endpoints failing worse than routed"
  return $undone
}

proc write_blocked {blocked} {
  set file [open $::block_file.part w]
  foreach name [dict keys $blocked] { puts $file $name }
  close $file
  file rename -force $::block_file.part $::block_file
}

# SETUP AT THE SLOW CORNER
# Setup is repaired to a small margin, because the extraction here is the one that sign-off makes. Cells blocked
# by an earlier round's hold sessions are left as routed. Hold at this corner is checked in the same session.
if {$step eq "setup"} {
  set blocked [read_blocked]
  report_figures 960 before
  report_electrical before
  set swaps [dict create]
  for {set round 1} {$round <= 3} {incr round} {
    set swaps [setup_swaps $swaps $blocked 5]
    if {[undo_hold_breaks swaps blocked] == 0} break
  }
  report_figures 960 after
  report_electrical after
  write_swaps $swaps
  write_blocked $blocked
}

# HOLD IN ONE MODE AND CORNER
if {$step eq "hold"} {
  set swaps [read_swaps]
  set blocked [read_blocked]
  report_figures 960 before
  apply_swaps $swaps
  undo_hold_breaks swaps blocked
  report_figures 960 after
  write_swaps $swaps
  write_blocked $blocked
}

# RESULT
if {$step eq "write"} {
  set swaps [read_swaps]
  report_slvt before
  apply_swaps $swaps
  report_slvt after
  utl::info FLW 967 "[dict size $swaps] cells swapped to SLVT"
  report_figures 960 after
  report_electrical after
  write_db $results/5_route.odb
}
