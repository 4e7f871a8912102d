# ROUTED PARASITICS
# The routed database is extracted once, and every later session of the stage reads that SPEF.
proc read_routed_spef {spef} {
  if {![file exists $spef]} {
    source $::env(PFC_FLOW)/layer_rc.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef.part
    file rename $spef.part $spef
  }
  read_spef $spef
}

# ONE MODE
proc read_mode_sdc {mode} {
  set ::clock_tree_built 1
  read_sdc $::env(PFC_ROOT)/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}

# Worst setup and hold slack and the failing endpoints, under the caller's message number.
proc report_figures {id label} {
  foreach {side check} {max setup min hold} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set failing [llength [lsort -unique [lmap end $ends { get_full_name [$end pin] }]]]
    set worst [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
    utl::info FLW $id "$label $::mode $::corner $check: worst $worst ps, $failing failing endpoints"
  }
}
