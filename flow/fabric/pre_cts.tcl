set_wire_rc -clock -layers {M5 M6}

# The fences kept each unit's logic together through placement. The tree's buffers and the repair
# buffers join no fence and would be pushed out of them by legalization, so the fences end here.
set block [ord::get_db_block]
set fences 0
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    incr fences
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
utl::info FLW 913 "$fences fences removed before the clock tree"

source $::env(PROJECT_DIR)/flow/fabric/clock_trunk.tcl
