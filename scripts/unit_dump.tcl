# Writes the cells by unit, the macros and the three clock trees of a database as lines for unit_png.py.
read_db $::env(PFC_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PFC_PICTURE_DATA) w]

proc microns {args} {
  global micron
  set values {}
  foreach value $args {
    lappend values [format %.3f [expr {$value / $micron}]]
  }
  return $values
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [microns $x $y]
}

set die [$block getDieArea]
puts $out "die [microns [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"

# CELLS TO DRAW
# Fill, tap and edge cells carry no logic and are left out.
set cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set type [[$inst getMaster] getType]
  if {$type eq "CORE" || $type eq "BLOCK"} {
    lappend cells $inst
  }
}

# CLOCK TREES
# Each tree is followed from its root mux through buffers, inverters and clock gates down to the clock pins of
# registers and macros. The ctl mux also hangs on the core root net for test mode, and that branch is not followed.
set roots [dict create \
  core_clk u_clk_rst.u_core_mux.u_mux \
  lnk_clk u_clk_rst.u_lnk_mux.u_mux \
  ctl_clk u_clk_rst.u_ctl_mux.u_mux]
set root_insts {}
dict for {tree name} $roots {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts stderr "no root $name for $tree"
    exit 1
  }
  lappend root_insts $inst
}

set tree_of [dict create]
dict for {tree name} $roots {
  set root [$block findInst $name]
  lassign [box_of $root] x0 y0 x1 y1
  puts $out [format "root %s %.3f %.3f" $tree [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  dict set tree_of $root $tree
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    foreach output [$driver getITerms] {
      if {![$output isOutputSignal]} continue
      set net [$output getNet]
      if {$net eq "NULL"} continue
      set from [pin_xy $output]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[lsearch -exact $root_insts $inst] >= 0} continue
        set master [[$inst getMaster] getName]
        set is_clock_cell [regexp {^(BUF|INV|ICG)} $master]
        puts $out "clocknet $tree [expr {$is_clock_cell ? "trunk" : "leaf"}] $from [pin_xy $load]"
        if {$is_clock_cell && ![dict exists $tree_of $inst]} {
          dict set tree_of $inst $tree
          lappend queue $inst
          set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
          puts $out "clockcell $tree $kind [box_of $inst]"
        }
      }
    }
  }
}

# UNITS
# A cell whose name begins with a unit instance (u_track.) belongs to that unit. Every other cell takes the unit
# that is most common among the nearest named cells, counted in steps through signal nets of up to 40 pins, so
# that resets, scan enable and test mode join nothing. Ties go to the first unit in name order.
set max_pins 40
set unit_of [dict create]
set frontier {}
foreach inst $cells {
  if {[dict exists $tree_of $inst]} continue
  set first [lindex [split [$inst getName] .] 0]
  if {[string match u_* $first]} {
    dict set unit_of $inst $first
    lappend frontier $inst
  }
}

while {[llength $frontier] > 0} {
  set votes [dict create]
  foreach inst $frontier {
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > $max_pins} continue
      foreach pin $pins {
        set other [$pin getInst]
        if {[dict exists $unit_of $other] || [dict exists $tree_of $other]} continue
        dict incr votes "$other $unit"
      }
    }
  }
  set best [dict create]
  foreach key [lsort [dict keys $votes]] {
    lassign $key other unit
    set count [dict get $votes $key]
    if {![dict exists $best $other] || $count > [lindex [dict get $best $other] 1]} {
      dict set best $other [list $unit $count]
    }
  }
  set frontier {}
  dict for {other choice} $best {
    dict set unit_of $other [lindex $choice 0]
    lappend frontier $other
  }
}

# CELL LINES
foreach inst $cells {
  if {[dict exists $tree_of $inst]} {
    puts $out "cell clock [box_of $inst]"
  } elseif {[[$inst getMaster] isBlock]} {
    puts $out "macro [$inst getName] [[$inst getMaster] getName] [box_of $inst]"
  } elseif {[dict exists $unit_of $inst]} {
    puts $out "cell [dict get $unit_of $inst] [box_of $inst]"
  } else {
    puts $out "cell none [box_of $inst]"
  }
}
close $out
