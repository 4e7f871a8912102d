read_db $::env(RESULTS_DIR)/5_3_eco1_route.odb
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
