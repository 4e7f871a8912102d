lassign $argv first_lib second_lib figures drivers output_lib
source $figures
source $drivers

proc read_lines {path} {
  set input [open $path]
  set lines [split [read $input] \n]
  close $input
  return $lines
}

proc depth_change {line} {
  return [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
}

# Splits the lines of one pin group into its head, its timing groups and its closing line.
proc pin_parts {lines} {
  set head {}
  set groups {}
  set group {}
  set depth 0
  foreach line [lrange $lines 0 end-1] {
    if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [depth_change $line]
      if {$depth == 0} { lappend groups $group }
      continue
    }
    lappend head $line
  }
  return [list $head $groups [lindex $lines end]]
}

# Adds offset to every value of the cell_rise and cell_fall tables in a timing group.
proc shift_delays {group offset} {
  set table ""
  set result {}
  foreach line $group {
    if {[regexp {^\s*(\w+)\([^)]*\) \{} $line -> name]} { set table $name }
    if {$table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head values tail]} {
      set values [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $offset}] }]
      set line "$head[join $values ,]$tail"
    }
    lappend result $line
  }
  return $result
}

proc group_field {group field} {
  foreach line $group {
    if {[regexp "^\\s*$field\\s*:\\s*\"?(\[^\";\]+)\"?;" $line -> value]} { return $value }
  }
  return ""
}

# Calls body with pin name and pin lines for every pin group, and returns the lines with each pin replaced by
# what the body returns.
proc map_pins {lines body} {
  set result {}
  set pin_lines {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin_name]} {
      set pin_lines [list $line]
      set depth [depth_change $line]
      continue
    }
    if {$depth > 0} {
      lappend pin_lines $line
      incr depth [depth_change $line]
      if {$depth == 0} { lappend result {*}[apply $body $pin_name $pin_lines] }
      continue
    }
    lappend result $line
  }
  return $result
}

# FORWARDED CLOCK ARCS
# The first pass gives ctl_clk_o only arcs from itself. They are replaced by the second pass's arcs from core_clk,
# with that pass's table templates renamed.
set forwarded_groups {}
set templates {}
if {$second_lib ne "-"} {
  set second [read_lines $second_lib]
  map_pins $second {{pin_name lines} {
    if {$pin_name eq "ctl_clk_o"} { set ::forwarded_groups [lindex [pin_parts $lines] 1] }
    return {}
  }}
  if {![llength $forwarded_groups]} { error "$second_lib has no arc to ctl_clk_o" }
  set copying 0
  foreach line $second {
    if {!$copying && [regexp {^\s*lu_table_template\(} $line]} {
      set copying 1
      set depth 0
    }
    if {$copying} {
      lappend templates [regsub {lu_table_template\((\w+)\)} $line {lu_table_template(forwarded_\1)}]
      incr depth [depth_change $line]
      if {$depth == 0} { set copying 0 }
    }
  }
  set renamed {}
  foreach group $forwarded_groups {
    lappend renamed [lmap line $group { regsub {\((template_\d+)\)} $line {(forwarded_\1)} }]
  }
  set forwarded_groups $renamed
}

# Sets every value of the rise_constraint and fall_constraint tables in a timing group to the rising and the
# falling figure.
proc set_constraints {group rise fall} {
  set table ""
  set result {}
  foreach line $group {
    if {[regexp {^\s*(\w+_constraint)\(([^)]*)\) \{} $line -> table template] && $template ne "scalar"} {
      error "${table}($template) is not a single value"
    }
    if {[regexp {values\("[^"]*"\)} $line]} {
      set value [dict get {rise_constraint 0 fall_constraint 1} $table]
      set value [format %.5f [lindex [list $rise $fall] $value]]
      set line [regsub {values\("[^"]*"\)} $line "values(\"$value\")"]
    }
    lappend result $line
  }
  return $result
}

# CHECK MARGINS
# The margins were measured with the port driver on the block's own wire, and a top adds that driver's delay on
# the model's pin, so it is taken off here: the late delay from the setup margin, the early one added to the hold
# margin. The reset ports enter only synchronizers, so they keep no arc.
set edited {}
set first [read_lines $first_lib]
set lines [map_pins $first {{pin_name lines} {
  lassign [pin_parts $lines] head groups tail
  if {$pin_name eq "ctl_clk_o"} {
    if {$::second_lib ne "-"} { set groups $::forwarded_groups }
    foreach group $groups {
      if {[group_field $group related_pin] eq "ctl_clk_o"} { error "ctl_clk_o keeps an arc from itself" }
    }
  } elseif {[dict exists $::outputs $pin_name]} {
    set groups [lmap group $groups {
      if {[group_field $group related_pin] eq "ctl_clk_o"} {
        shift_delays $group [expr {-$::forwarded_offset}]
      } else {
        set group
      }
    }]
  } elseif {$pin_name in {core_rst_n ctl_rst_n lnk_rst_n}} {
    set groups {}
  } elseif {[dict exists $::margins $pin_name]} {
    if {![dict exists $::driver_delays $pin_name]} { error "no driver delay for $pin_name" }
    lassign [dict get $::margins $pin_name] setup_rise setup_fall hold_rise hold_fall
    lassign [dict get $::driver_delays $pin_name] late_rise late_fall early_rise early_fall
    set kept {}
    set types {}
    foreach group $groups {
      set type [group_field $group timing_type]
      lappend types $type
      switch $type {
        setup_rising {
          lappend kept [set_constraints $group [expr {$setup_rise - $late_rise}] [expr {$setup_fall - $late_fall}]]
        }
        hold_rising {
          lappend kept [set_constraints $group [expr {$hold_rise + $early_rise}] [expr {$hold_fall + $early_fall}]]
        }
        default { error "$pin_name has a $type arc" }
      }
    }
    if {[lsort $types] ne {hold_rising setup_rising}} { error "$pin_name has the arcs {$types}, not one setup and one hold" }
    set groups $kept
    lappend ::edited $pin_name
  }
  return [concat $head {*}$groups [list $tail]]
}}]

set missing {}
dict for {pin_name values} $margins {
  if {$pin_name ni $edited} { lappend missing $pin_name }
}
if {[llength $missing]} { error "no model arcs for [llength $missing] timed inputs: [lrange $missing 0 9]" }

# TEMPLATES
set result {}
set placed 0
foreach line $lines {
  if {!$placed && [regexp {^\s*type \(} $line]} {
    lappend result {*}$templates
    set placed 1
  }
  lappend result $line
}
set output [open $output_lib w]
puts -nonewline $output [join $result \n]
close $output

# MINIMUM MODEL
# The same model with each output's early delay, for the top's minimum analysis. The top applies its early
# derate to these arcs and its late derate to the others, so each early delay is divided by the early derate
# and set against the late delay divided by the late derate.
set name [lindex [regexp -inline {^library \((\w+)\)} [lindex $result 0]] 1]
if {$name eq ""} { error "$first_lib does not start with a library name" }

# A top takes the forwarded clock's whole latency as common to launch and capture, so an output of ctl_clk_o
# counts its early delay from that clock's late arrival and its late delay from the early one. The model
# session gives both arrivals in forwarded.json.
set input [open [file join [file dirname $figures] forwarded.json]]
lassign [split [string trim [read $input] "\[\] \n"] ,] forwarded_early forwarded_late
close $input
set forwarded_spread [expr {$forwarded_late - $forwarded_early}]
if {$second_lib ne "-"} { dict set outputs ctl_clk_o [list $forwarded_early $forwarded_late] }
set minimum [map_pins [lreplace $result 0 0 "library (${name}_min) \{"] {{pin_name lines} {
  if {![dict exists $::outputs $pin_name]} { return $lines }
  lassign [pin_parts $lines] head groups tail
  lassign [dict get $::outputs $pin_name] early late
  if {[group_field [lindex $groups 0] related_pin] eq "ctl_clk_o" && $pin_name ne "ctl_clk_o"} {
    set early [expr {$early - $::forwarded_spread}]
    set late [expr {$late + $::forwarded_spread}]
  }
  set offset [expr {$early / 0.95 - $late / 1.05}]
  return [concat $head {*}[lmap group $groups { shift_delays $group $offset }] [list $tail]]
}}]
set minimum_lib [file rootname $output_lib]_min.lib
set output [open $minimum_lib w]
puts -nonewline $output [join $minimum \n]
close $output
puts "[file tail $output_lib]: [llength $edited] inputs with derated margins, [llength $forwarded_groups] arcs to\
  ctl_clk_o; [file tail $minimum_lib]: [dict size $outputs] outputs with their early delay"
