proc metric {name value limit} {
  set verdict [expr {$value ne "none" && $value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set ::status 1 }
  puts "METRIC $name $value $limit $verdict"
}

proc give_up {message} {
  puts stderr "cell_mix: $message"
  puts "METRIC cell_mix none 0 FAIL"
  exit 1
}

# Limits given from outside may only tighten the specification's.
proc limit {name default} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { return $default }
  if {![string is double -strict $::env($name)] || $::env($name) > $default} {
    give_up "$name = $::env($name) is not a number at most $default"
  }
  return $::env($name)
}

proc percent {part whole {digits 2}} {
  return [format %.${digits}f [expr {100.0 * $part / $whole}]]
}

set status 0
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} { give_up "ODB does not name a readable database" }
set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : "final"}]
if {$stage ni {floorplan final}} { give_up "STAGE must be floorplan or final, not $stage" }
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Fillers and decaps only fill rows, so they are left out. Taps count as area but not as cells.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set slvt_cells 0
set hold_area 0.0
set hold_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }

  # HOLD BUFFERS
  # repair_timing -hold names each buffer it inserts "hold" and a serial number (hold126), at the top
  # of a flat design. No other tool step uses that name, so the name alone identifies them.
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      give_up "[$inst getName] is a [$master getName], not a buffer, so the naming rule no longer holds"
    }
    set hold_area [expr {$hold_area + $area}]
    lappend hold_names [$inst getName]
  }
}
if {$cells == 0 || $core_area <= 0} { give_up "no standard cells or no core area in $::env(ODB)" }

# FIGURES
set utilization [percent [expr {$cell_area + $macro_area}] $core_area 1]
set density [percent $cell_area [expr {$core_area - $macro_area}] 1]
puts [format "core %.1f um2, macros %.1f um2, standard cells %.1f um2 in %d cells" \
  $core_area $macro_area $cell_area $cells]
puts "utilization $utilization% of the core, standard cells $density% of the free area"

# STARTING UTILIZATION
# The specification sizes the core from the synthesized cell area. The floorplan database already
# holds scan flops and taps, so the cells are counted from the synthesized netlist instead.
if {$stage eq "floorplan"} {
  if {![info exists ::env(SYNTH_NETLIST)] || ![file readable $::env(SYNTH_NETLIST)]} {
    give_up "SYNTH_NETLIST does not name a readable synthesized netlist"
  }
  set db [ord::get_db]
  set masters {}
  set file [open $::env(SYNTH_NETLIST)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+(\S+_ASAP7_75t_\S+)\s} $line -> name]} { dict incr masters $name }
  }
  close $file
  set synth_area 0.0
  dict for {name count} $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { give_up "$name of the synthesized netlist has no LEF in $::env(ODB)" }
    set synth_area [expr {$synth_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {$synth_area <= 0} { give_up "no cells in $::env(SYNTH_NETLIST)" }
  puts [format "synthesized standard cells %.1f um2" $synth_area]
  # The specification gives 56% to two figures, so the figure is rounded to a tenth of a point.
  metric start_utilization_pct [percent [expr {$synth_area + $macro_area}] $core_area 1] [limit UTIL_LIMIT_PCT 56]
}

metric slvt_cell_share_pct [percent $slvt_cells $cells] [limit SLVT_LIMIT_PCT 35]

# A database with no buffer of that name has either not been through hold repair or was repaired
# by a tool that names its buffers differently. Neither can be judged, so both fail.
if {$stage eq "final"} {
  if {[llength $hold_names] == 0} {
    puts stderr "cell_mix: no instance is named hold<number>, so no hold buffer can be identified"
    metric hold_buffer_share_pct none [limit HOLD_LIMIT_PCT 10]
  } else {
    puts "[llength $hold_names] hold buffers, [format %.1f $hold_area] um2"
    metric hold_buffer_share_pct [percent $hold_area $cell_area] [limit HOLD_LIMIT_PCT 10]
  }
}

exit $status
