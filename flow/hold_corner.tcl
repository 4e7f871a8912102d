set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
read_db $results/4_cts.odb

# ONE CORNER
# With both corners loaded, ctl_clk takes the slow corner's latency up to the divider at the fast corner too, so
# hold is repaired in sessions with one corner each: func at both, where the clock stage left core-to-ctl hold,
# and shift at both, where the inputs' 0 ps budgets against tst_clk meet late capture clocks.
set corner $::env(PFC_HOLD_CORNER)
set mode $::env(PFC_HOLD_MODE)
source $::env(PFC_FLOW)/corner_libs.tcl
read_corner_libs $corner

# CONSTRAINTS
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(PFC_SDC)

  # As in the clock stage, scan_en is left free so that chain links are repaired too.
  unset_case_analysis [get_ports scan_en]
} else {
  read_sdc $::env(PFC_ROOT)/constraints/shift.sdc
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPAIR
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
report_worst_slack -min -digits 1
# Routing moved fast-corner hold by up to 30 ps against placement parasitics in run full-8e54645, so the fast
# sessions repair to twice the flow's margin. At the flow's margin (run full-bb23f72) the hold buffers fell
# from 11.3% to 5.9% of cell area, but routing left 79 endpoints at FF for the hold ECO stage, whose incremental
# route then stayed at 294 markers (runs/hold_margin_trial.rst).
set margin [expr {$corner eq "fast" ? 2 * $::env(HOLD_SLACK_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
repair_timing -hold -hold_margin $margin -verbose
report_worst_slack -min -digits 1
detailed_placement
check_placement -verbose
source $::env(PFC_FLOW)/check_supply.tcl
write_db $results/4_cts.odb
