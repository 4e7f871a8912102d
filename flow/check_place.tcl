# CLOCKS AND LOOPS
if {![check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks]} {
  utl::error FLW 940 "check_setup found clock or loop errors"
}

# UNCONSTRAINED ENDPOINTS
# The timer also lists SI pins, which scan_en masks in functional mode, the forwarded clock port and endpoints
# bounded only by set_max_delay. None is a gap, so only endpoints that no path reaches with a finite required
# time are counted.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set open_endpoints {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $error 1 end] {
    if {[string match */SI $name] || $name in $clock_ports} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports $name] }
    set bounded [find_timing_paths -to $pin -path_delay max]
    if {[llength $bounded] && [[lindex $bounded 0] slack] < 1e20} continue
    lappend open_endpoints $name
  }
}
if {[llength $open_endpoints]} {
  utl::error FLW 944 "[llength $open_endpoints] unconstrained endpoints: [lrange $open_endpoints 0 9]"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "LOCKED"} { utl::error FLW 941 "[$inst getName] is not locked" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 942 "[$inst getName] lies outside the core"
  }
  foreach other $boxes {
    lassign $other name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      utl::error FLW 943 "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
