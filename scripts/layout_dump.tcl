# Writes the die, the core and every placed instance as CSV lines for layout_png.py.
read_db $::env(PFC_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PFC_BOXES) w]

set die [$block getDieArea]
puts $out "die,,[expr {[$die xMin] / $units}],[expr {[$die yMin] / $units}],[expr {[$die xMax] / $units}],[expr {[$die yMax] / $units}]"

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  } else {
    set kind [lindex [split [$inst getName] "."] 0]
  }
  set box [$inst getBBox]
  puts $out "$kind,[$inst getName],[expr {[$box xMin] / $units}],[expr {[$box yMin] / $units}],[expr {[$box xMax] / $units}],[expr {[$box yMax] / $units}]"
}
close $out
