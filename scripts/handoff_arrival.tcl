# Arrivals of one clock's rising edge at a pin, early and late, in ps.
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> tag_clock]} continue
      if {$tag_clock ne $clock} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $side] || ($side eq "min" ? $time < [dict get $found $side] : $time > [dict get $found $side])} {
        dict set found $side $time
      }
    }
    $paths finish
  }
  if {[dict size $found] != 2} { error "no arrival of $clock at [sta::get_full_name $pin]" }
  return [list [dict get $found min] [dict get $found max]]
}

# One mode and corner of the routed block, one corner loaded, and the work folder of its view.
proc open_view {} {
  set corner $::env(HANDOFF_CORNER)
  set work $::env(HANDOFF_DIR)/work/pfc_$::env(HANDOFF_MODE)_[expr {$corner eq "slow" ? "ss" : "ff"}]
  file mkdir $work
  source $::env(PFC_FLOW)/corner_libs.tcl
  read_corner_libs $corner
  read_db $::env(HANDOFF_RESULTS)/6_final.odb
  read_spef $::env(HANDOFF_RESULTS)/6_final.spef
  return $work
}
