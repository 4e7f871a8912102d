# ROUTER STOPS
# The detailed router stops with DRT-1231 on a pin that has lost its access points, and its error gives only its
# number, so the pin is read from the router's log, which the caller keeps with tee. Its net loses its wire, so
# that the next session routes it again. Any other error, or a stop on a pin without a net, fails the step.
proc drt_stop {message log id} {
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {DRT-1231} $message] || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
    utl::error FLW $id "detailed routing failed: $message"
  }
  set term [[ord::get_db_block] findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { utl::error FLW $id "detailed routing stopped on $pin, which has no net" }
  if {[[$term getNet] getWire] ne "NULL"} { odb::dbWire_destroy [[$term getNet] getWire] }
  return $pin
}
