set results $::env(HANDOFF_RESULTS)
set out $::env(HANDOFF_DIR)
read_db $results/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PINS
# OpenROAD's abstract gives every signal pin and the M9 supply pins. Its obstructions cover the Vt implants and
# all nine metals, so they are replaced below.
write_abstract_lef -bloat_occupied_layers $out/work/abstract.lef
set input [open $out/work/abstract.lef]
set lines [split [read $input] \n]
close $input
set start [lsearch -regexp $lines {^\s*OBS\s*$}]
set finish [lsearch -start $start -regexp $lines {^\s*END\s*$}]
if {$start < 0 || $finish < 0} { error "no obstruction section in the abstract" }

# OBSTRUCTIONS
# Signals are routed on M1 to M7, so those are closed over the whole outline. M8 carries only the grid's straps,
# and the top may cross it elsewhere. M9 holds nothing but the supply pins.
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }
set outline "[um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
set obstruction [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend obstruction "    LAYER $layer ;" "      RECT $outline ;"
}
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      lappend straps "      RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
    }
  }
}
if {![llength $straps]} { error "no M8 strap found" }
lappend obstruction "    LAYER M8 ;" {*}[lsort -unique $straps] "  END"

set output [open $out/pfc.lef w]
puts -nonewline $output [join [concat [lrange $lines 0 [expr {$start - 1}]] $obstruction [lrange $lines [expr {$finish + 1}] end]] \n]
close $output
puts "pfc.lef: outline $outline, [llength [$block getBTerms]] pins, [llength [lsort -unique $straps]] M8 straps"
