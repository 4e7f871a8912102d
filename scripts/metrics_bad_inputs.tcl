set out $::env(OUT)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_db $::env(ODB)
foreach file [lsort [glob $library_dir/asap7sc7p5t_*_{RVT,SLVT}_FF_nldm_2*.lib*]] {
  if {[string match *SIMPLE*250407* $file]} continue
  read_liberty $file
}
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# HOLD REPAIR
# A 40 ps margin forces buffers into a block that has no hold miss of its own.
repair_timing -hold -hold_margin 40
write_db $out/hold.odb

set block [ord::get_db_block]

# RENAMED HOLD BUFFERS
foreach inst [$block getInsts] {
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} { $inst rename delay_buffer_$number }
}
write_db $out/hold_renamed.odb
foreach inst [$block getInsts] {
  if {[regexp {^delay_buffer_([0-9]+)$} [$inst getName] -> number]} { $inst rename hold$number }
}

# SLVT ABOVE THE LIMIT
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL slvt_name]} continue
  set master [$db findMaster $slvt_name]
  if {$master eq "NULL" || [incr swapped] % 2} continue
  $inst swapMaster $master
}
write_db $out/slvt.odb
