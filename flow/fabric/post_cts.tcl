set_wire_rc -clock -layers {M5 M6}

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(FABRIC_SDC_FILE)
estimate_parasitics -placement

# setup and hold, shift paths included since scan_en is free
repair_timing_helper
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
