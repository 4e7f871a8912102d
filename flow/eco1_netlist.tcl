# Applies the ECO plan of scripts/eco_cones.py to the open block: new cells and nets, moved pins, dead logic out.
set block [ord::get_db_block]
set db [ord::get_db]

proc find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} { utl::error FLW 990 "the ECO plan names $kind $name, which the block does not have" }
  return $object
}

# PLAN
set made_cells 0
set made_nets 0
set moved_pins 0
set removed_cells 0
set removed_nets 0
set touched [dict create]
set plan [open $::env(PFC_ECO_PLAN)]
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign [split $line] action name a b c
  switch $action {
    net {
      if {[odb::dbNet_create $block $name] eq "NULL"} { utl::error FLW 991 "cannot make net $name" }
      incr made_nets
    }
    cell {
      set master [$db findMaster $a]
      if {$master eq "NULL"} { utl::error FLW 991 "no master $a for $name" }
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} { utl::error FLW 991 "cannot make cell $name" }
      $inst setLocation [expr {$b - [$master getWidth] / 2}] [expr {$c - [$master getHeight] / 2}]
      incr made_cells
    }
    connect {
      set term [[find Inst $name] findITerm $a]
      if {$term eq "NULL"} { utl::error FLW 990 "cell $name has no pin $a" }
      if {[$term getNet] ne "NULL"} {
        dict set touched [[$term getNet] getName] 1
        $term disconnect
        incr moved_pins
      }
      $term connect [find Net $b]
      dict set touched $b 1
    }
    remove {
      set inst [find Inst $name]
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} { dict set touched [[$term getNet] getName] 1 }
      }
      odb::dbInst_destroy $inst
      incr removed_cells
    }
    removenet {
      set net [find Net $name]
      if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
        utl::error FLW 992 "net $name still has pins and cannot be removed"
      }
      odb::dbNet_destroy $net
      dict unset touched $name
      incr removed_nets
    }
    default { utl::error FLW 990 "unknown ECO plan line: $line" }
  }
}
close $plan
global_connect
utl::info FLW 993 "$made_cells cells and $made_nets nets made, $moved_pins pins moved, $removed_cells cells and $removed_nets nets removed"

# UNLOADED OUTPUTS
# A new cell whose output drives nothing would mean a gap in the plan.
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]]} continue
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      utl::error FLW 994 "output [[$term getMTerm] getName] of [$inst getName] drives nothing"
    }
  }
}
utl::info FLW 995 "[dict size $touched] nets changed"
