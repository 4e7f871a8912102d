# SUPPLY CONNECTIONS
# Buffers added by repair since the grid was built have no supply net yet. global_connect skips dont_touch
# instances, such as the clock roots, so the flag is lifted around it.
set block [ord::get_db_block]
set untouchable [lmap inst [$block getInsts] { if {![$inst isDoNotTouch]} continue; set inst }]
foreach inst $untouchable { $inst setDoNotTouch 0 }
global_connect
foreach inst $untouchable { $inst setDoNotTouch 1 }

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      utl::warn FLW 910 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr floating
    }
  }
}
if {$floating} { utl::error FLW 911 "$floating supply pins are unconnected" }

# GRID
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
