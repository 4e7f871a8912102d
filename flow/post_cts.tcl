# Port budgets count from the mean arrival at the port registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(PFC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
