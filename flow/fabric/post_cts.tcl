set_wire_rc -clock -layers {M5 M6}
source $::env(PROJECT_DIR)/flow/fabric/clock_balance.tcl

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(FABRIC_SDC_FILE)
estimate_parasitics -placement

# Setup and hold, shift paths included since scan_en is free. The chains' short hops between flops of
# different branches take a hold buffer each, about 7,500 of them, past the resizer's default bound of a
# fifth of the cells.
repair_timing_helper -max_buffer_percent 40
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
