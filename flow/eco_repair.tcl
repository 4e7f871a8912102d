set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set attempt $::env(PFC_REPAIR_ATTEMPT)
set attempts $::env(PFC_REPAIR_ATTEMPTS)
# The database and the router's report that the repair starts from: the hold build's.
set database $results/$::env(PFC_REPAIR_DB)
set stem $::env(PFC_REPAIR_STEM)
set suffix $::env(PFC_REPAIR_SUFFIX)
read_db $database
source $::env(PFC_FLOW)/drt_stop.tcl
set block [ord::get_db_block]

# MARKED NETS
# The hold ECO's router can leave markers, most of all after it has routed every signal net again on its
# guides: in release 1.6's layout run it stopped at 2,485 (shorts, end-of-line and spacing on M2 to M4), and its
# last 59 iterations changed nothing. Each attempt here takes the wires off every signal net that the last report
# names and routes them again.
# Each attempt runs in a session of its own, and the stage starts the next one while this one leaves the file
# 5_5_eco_hold_repair.again behind. Once the router has stopped on DRT-1231 in a session, a later call in the
# same session starts from its markers and does not move them: in run full-b030006 the build's full reroute
# ended its last 59 iterations at 5,751 markers, each iteration taking no time, and the repair's second and third
# attempts after such a stop both ended at 489. A new session that read that database and routed the 326
# nets of those 489 markers again did not stop.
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

# The first attempt reads the build's report. A later one reads the report of the attempt before it; where that
# attempt stopped on DRT-1231, there is none, and the nets that it left without wires are routed now.
set again $results/5_5_eco_hold_repair.again
set report $reports/5_5_eco_hold_repair${suffix}_drc.rpt
if {$attempt == 1} {
  file delete -force $report
  set nets [marked_nets $reports/${stem}_drc.rpt]
} else {
  set nets [marked_nets $report]
}
file delete -force $again
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" &&
      [llength [$net getGuides]] > 0} { incr unrouted }
}
if {[llength $nets] == 0 && $unrouted == 0} {
  utl::info FLW 996 "attempt $attempt: no marker on a signal net and no net without wires"
  exit
}

remove_fillers
foreach net $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 997 "attempt $attempt: [llength $nets] marked nets and $unrouted nets without wires routed again"
file delete -force $report
# The router's error gives only its number, so its log is kept and read for the pin.
set droute_log $reports/5_5_eco_hold_repair${suffix}_droute_$attempt.log
if {[catch {tee -file $droute_log [list detailed_route -output_drc $report -droute_end_iter 64 -verbose 1]} message]} {
  # A pin that lost its access point stops the router (DRT-1231). The database is written as it was before the
  # call, with the marked nets and the net of that pin unrouted, for the next attempt's session.
  set pin [drt_stop $message $droute_log 998]
  file delete -force $report
  if {$attempt == $attempts} { utl::error FLW 998 "attempt $attempt of $attempts stopped on DRT-1231 at $pin" }
  utl::warn FLW 1007 "attempt $attempt stopped on DRT-1231 at $pin; its net is routed in the next attempt"
  write_db $database
  close [open $again w]
  exit
}
set markers [detailed_route_num_drvs]
utl::info FLW 999 "$markers router markers after attempt $attempt"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $database
if {$markers > 0 && $attempt < $attempts} { close [open $again w] }
