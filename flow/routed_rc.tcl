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
