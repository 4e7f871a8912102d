# LONG CLOCK NETS
# Around the macros the tree builder leaves some buffers far from their loads (run full-8e54645: one BUFx12 at
# x = 80 um drove twelve leaf buffers and a register between x = 154 and 174 um, 143 ps of slew at SS). A clock
# buffer whose loads span more than 40 um, or lie more than 20 um from it on average, moves to their centroid, so
# that the long wire is on its input, which has one or two loads. The root buffers stay beside their muxes.
# Legalization follows in the repair step.
set span_limit [expr {40 * [$block getDbUnitsPerMicron]}]
set offset_limit [expr {20 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  if {[string match *.root_buf [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set xs {}
  set ys {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    lassign [centre [$load getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} continue
  lassign [centre [$inst getBBox]] own_x own_y
  set centre_x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set offset [expr {abs($centre_x - $own_x) + abs($centre_y - $own_y)}]
  if {$span <= $span_limit && $offset <= $offset_limit} continue
  if {$offset <= $offset_limit / 4} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $centre_x - $own_x}] [expr {$y + $centre_y - $own_y}]
  incr moved
}
utl::info FLW 952 "$moved clock buffers moved to the centroid of their loads"
