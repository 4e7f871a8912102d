# CORE EDGES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

# Instances of one master whose names match, in the order of the index in their names (bank 0 first).
proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || ![string match $pattern [$inst getName]]} continue
    regexp {(\d+)\D*$} [string map {u_macro {}} [$inst getName]] -> index
    lappend found [list [expr {[info exists index] ? $index : 0}] [$inst getName] $inst]
    unset -nocomplain index
  }
  if {![llength $found]} { utl::error FLW 901 "no instance of $master_name" }
  return [lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }]
}

# place_macro puts the pins on the M4 tracks, which can push a flush macro past the core edge by
# a fraction of a track. It is then moved back one track pitch.
proc place {inst x y orient} {
  set block [ord::get_db_block]
  set pitch [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] left bottom
  set box [$inst getBBox]
  if {[$box xMax] > [$core xMax]} { set left [expr {$left - $pitch}] }
  if {[$box yMax] > [$core yMax]} { set bottom [expr {$bottom - $pitch}] }
  $inst setLocation $left $bottom
  $inst setPlacementStatus LOCKED
}

proc width_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}

proc height_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

# CHANNELS
# A gap beside a macro is either zero or at least 14 um of rows, so that no short row is left without a tap.
set channel 16.0                      ;# rows between macro groups
set return_strip 16.0                 ;# return register under the line SRAMs
set track_channel 20.0                ;# tracking logic between tag and line SRAMs

# RESPONSE FIFO ROW, NORTH
# Every macro has its pins on its left edge (M4), so R0 faces them west and MY faces them east.
# Banks are paired back to back so that each pair shows its pins to the channels on either side.
set banks [macros_of fakeregfile_64x64]
set bank_width [width_of [lindex $banks 0]]
set bank_height [height_of [lindex $banks 0]]
set row_width [expr {8 * $bank_width + 3 * $channel}]
set row_left [expr {$core_left + 0.55 * $core_width - $row_width / 2}]
set row_bottom [expr {$core_top - $bank_height}]
foreach {even odd} $banks pair {0 1 2 3} {
  set x [expr {$row_left + $pair * (2 * $bank_width + $channel)}]
  place $even $x $row_bottom R0
  place $odd [expr {$x + $bank_width}] $row_bottom MY
}

# LINE SRAMS, SOUTH CENTRE
# Side by side and back to back above the return register, pins facing out.
set line_low [macros_of fakeram7_256x256 *line_low*]
set line_high [macros_of fakeram7_256x256 *line_high*]
set line_width [width_of $line_low]
set line_centre [expr {$core_left + 0.5 * $core_width}]
set line_bottom [expr {$core_bottom + $return_strip}]
place $line_low [expr {$line_centre - $line_width}] $line_bottom R0
place $line_high $line_centre $line_bottom MY

# TAG SRAM, BESIDE THE TRACKING REGION
set tag [macros_of fakeram7_64x256]
set tag_height [height_of $tag]
set tag_left [expr {$line_centre - $line_width - $track_channel - [width_of $tag]}]
set tag_bottom [expr {$core_bottom + ($core_top - $core_bottom - $tag_height) / 2}]
place $tag $tag_left $tag_bottom MY

# SPP TABLES AND Q-TABLE, EAST EDGE
# The signature table stands alone in the south-east corner. The pattern table and the Q-table,
# of equal width, are stacked one channel above it.
set signature [macros_of fakeram7_256x32]
place $signature [expr {$core_right - [width_of $signature]}] $core_bottom R0
set pattern [macros_of fakeram_256x64]
set pattern_bottom [expr {$core_bottom + [height_of $signature] + $channel}]
place $pattern [expr {$core_right - [width_of $pattern]}] $pattern_bottom R0

# The Q-table's lowest pin (rd_out[0], M4) is 48 nm above its bottom edge, and M4 needs 72 nm between it
# and the full-size M4 obstruction of the pattern table below. The Q-table therefore stands one M4 track
# above the pattern table, not on it, which keeps its pins on the tracks.
set stack_gap 0.048
set pattern_top [expr {[[$pattern getBBox] yMax] / double($dbu)}]
set qtable [macros_of fakeram7_128x64]
place $qtable [expr {$core_right - [width_of $qtable]}] [expr {$pattern_top + $stack_gap}] R0
