set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_route.odb
set block [ord::get_db_block]

# MARKED NETS
# The hold ECO's router can leave markers, most of all after it has routed every signal net again on its
# guides: in release 1.6's layout run it stopped at 2,485 (shorts, end-of-line and spacing on M2 to M4), and its
# last 59 iterations changed nothing. Each attempt here takes the wires off every signal net that the last report
# names and routes them again, up to three attempts.
proc marked_nets {report} {
  set marked {}
  if {[file exists $report]} {
    set file [open $report]
    while {[gets $file line] >= 0} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] { dict set marked $name 1 }
    }
    close $file
  }
  set nets {}
  foreach name [dict keys $marked] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 995 "marked net $name is not in the database" }
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} { lappend nets $net }
  }
  return $nets
}

set nets [marked_nets $reports/5_5_eco_hold_drc.rpt]
if {[llength $nets] == 0} {
  utl::info FLW 996 "the hold ECO's router left no marker on a signal net"
  exit
}

remove_fillers
set report $reports/5_5_eco_hold_repair_drc.rpt
for {set attempt 1} {[llength $nets] > 0 && $attempt <= 3} {incr attempt} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  utl::info FLW 997 "attempt $attempt: [llength $nets] marked nets routed again"
  file delete -force $report
  # The router's error gives only its number, so its log is kept and read for the pin.
  set droute_log $reports/5_5_eco_hold_repair_droute.log
  if {[catch {tee -file $droute_log [list detailed_route -output_drc $report -droute_end_iter 64 -verbose 1]} message]} {
    # A pin that lost its access point stops the router (DRT-1231). Its net is routed again in the next attempt.
    # In run full-b030006 the first attempt stopped so, and this script, which read the pin from the error's
    # message alone, failed there.
    set file [open $droute_log]
    set text [read $file]
    close $file
    if {![regexp {DRT-1231} $message] || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      utl::error FLW 998 "detailed routing failed: $message"
    }
    set term [$block findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { utl::error FLW 998 "detailed routing stopped on $pin, which has no net" }
    set nets [concat $nets [list [$term getNet]]]
    continue
  }
  set nets [marked_nets $report]
}
utl::info FLW 999 "[detailed_route_num_drvs] router markers after the repair"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $results/5_route.odb
