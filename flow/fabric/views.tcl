source $::env(SCRIPTS_DIR)/util.tcl

# one corner a session: with several loaded, every view gets the slow corner's clock-to-output
set corner $::env(FABRIC_CORNER)
set libraries [dict create slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES]
foreach file $::env([dict get $libraries $corner]) {
    read_liberty $file
}
read_liberty $::env(FABRIC_ABSTRACT)/hvr_tile_$corner.lib
read_db $::env(FABRIC_ODB)
set views $::env(FABRIC_VIEWS)

# parasitics of the top's own nets; the tiles bring theirs in their views
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/hvr_fabric_$corner.spef
read_spef $views/hvr_fabric_$corner.spef

# the pipeline's timing of the fabric, its drivers left to the integrating block
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FABRIC_SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hvr_fabric_$corner -cell_name hvr_fabric $views/hvr_fabric_$corner.lib

# netlist and abstract once
if {$corner eq "slow"} {
    write_verilog -remove_cells [find_physical_only_masters] $views/hvr_fabric.v
    write_abstract_lef -bloat_occupied_layers $views/hvr_fabric.lef
}
