set_wire_rc -clock -layers {M5 M6}

# Sinks that the tree left far from their leaf break the clock slew limit (fabric-grt-3: 66.3 ps at the
# typical corner on reg_bridge.response_data[0], 55 um from its leaf). They move to a nearer leaf of their
# clock, and a sink with none gets a buffer halfway, before the branches are balanced and timing repaired.
source $::env(PROJECT_DIR)/flow/common/clock_sinks.tcl
move_far_clock_sinks 25
split_far_clock_sinks 40 BUFx4_ASAP7_75t_L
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
