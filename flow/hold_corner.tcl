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
# Every session repairs to the flow's margin. In run full-507f305 the func session at FF, repairing to twice
# the margin, put in 9,448 hold buffers, one for each of about 10,000 endpoints between 10 and 20 ps, and the
# hold-buffer share reached 11.3%; at the flow's margin the same session put in 172 (runs/hold_margin_trial.rst).
# The hold ECO stage mends on the routed database what routing still takes below its margin.
set margin $::env(HOLD_SLACK_MARGIN)
repair_timing -hold -hold_margin $margin -verbose
report_worst_slack -min -digits 1
detailed_placement
check_placement -verbose
source $::env(PFC_FLOW)/check_supply.tcl
write_db $results/4_cts.odb
