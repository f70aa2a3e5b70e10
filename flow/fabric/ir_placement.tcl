source [file dirname [info script]]/ir_common.tcl

read_db $::env(IR_FEEDS_ODB)
set_grid_resistance
set volts [dict create VDD $::env(IR_SUPPLY_VOLTS) VSS 0.0]
set scale $::env(IR_SCALE)

# the top's own cells, and the tiles at their feed points
lassign [set_cell_powers $::env(IR_FABRIC_POWER) $scale] count total
utl::info FLW 933 [format "top: %d cells, %.3f mW at %.2f times the workload" $count [expr {$total * 1e3}] $scale]
# each feed point draws on one rail, so the tiles' power is listed once for each
lassign [set_cell_powers $::env(IR_FEEDS_POWER) $scale] count total
utl::info FLW 934 [format "tiles: %d feed points, %.3f mW on each rail at %.2f times the workload" $count \
    [expr {$total / 2 * 1e3}] $scale]
set_pdnsim_net_voltage -net VDD -voltage [dict get $volts VDD]
set_pdnsim_net_voltage -net VSS -voltage 0.0

# the tile placements, west to east, as the feed points are numbered
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "hvr_tile"} {
        lappend tiles [list [lindex [$inst getLocation] 0] [$inst getBBox]]
    }
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 8} {
    error "[llength $tiles] instances of hvr_tile, 8 expected"
}
set marks [dict create VDD {} VSS {}]

set result [open $::env(IR_FABRIC_RESULT) w]
foreach net_name {VDD VSS} {
    set voltage_file $::env(IR_WORK)/fabric_$net_name.voltage.csv
    analyze_power_grid -net $net_name -vsrc $::env(IR_SOURCES_DIR)/$net_name.vsrc -voltage_file $voltage_file
    for {set index 0} {$index < 8} {incr index} {
        lassign [worst_drop $voltage_file [dict get $volts $net_name] ir_feed_${index}_*] drop x y inst
        puts $result [format "tile%d %s %.3f %s %s %s" $index $net_name [expr {$drop * 1e3}] $x $y $inst]
        set box [lindex $tiles $index 1]
        dict lappend marks $net_name [list {*}[lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            {ord::dbu_to_microns $corner}] [format "tile %d: top %.2f mV" $index [expr {$drop * 1e3}]]]
    }
    lassign [worst_drop $voltage_file [dict get $volts $net_name] * ir_feed_*] drop x y inst
    puts $result [format "top %s %.3f %s %s %s" $net_name [expr {$drop * 1e3}] $x $y $inst]

    # map of the drop on the M7 straps, which feed the tiles, over the whole die, each tile placement
    # outlined and labelled with the top's worst drop at its feed points
    if {$::env(IR_MAPS) ne ""} {
        save_drop_map $net_name M7 $::env(IR_MAPS)/fabric_ir_$net_name.png [dict get $marks $net_name]
    }
}
close $result
