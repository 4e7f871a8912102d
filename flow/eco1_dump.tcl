# Writes the routed block's cells, pins and ports for the ECO planner.
read_db $::env(PFC_ECO_START)
set block [ord::get_db_block]
set file [open $::env(PFC_ECO_DUMP).part w]

# CELLS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $file "I [$inst getName] [$master getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getPlacementStatus]"
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $file "P [[$term getMTerm] getName] [$net getName] [[$term getMTerm] getIoType]"
  }
}

# PORTS
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  puts $file "T [$term getName] [$net getName] [$term getIoType]"
}
close $file
file rename -force $::env(PFC_ECO_DUMP).part $::env(PFC_ECO_DUMP)
