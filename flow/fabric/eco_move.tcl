# Fourth ECO round on the routed top: a repeater that stands off the path between its driver and its loads
# is placed again between them, and the two nets on it are routed again.
#
# After the third round one pin still broke the 0.32 ns slew limit at every corner (fabric-signoff-7:
# gen_tile[4].staging.cfg_context[0] D, 0.330 ns at the slow corner). Its driver, the repeater wire8291,
# stood at the die's north edge (y = 115 um) while the buffer that drives it and the flop that it drives sit
# in the strip (y = 14 and 21 um): its two nets ran 200 um up and back, and its output net alone 101 um.
# No swap or size helps a wire that long, so the repeater goes to the middle of its driver and its loads.
#
# Both corners are loaded, and the slack lines before and after show what the new wires did.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/common/eco.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(FABRIC_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
eco_slack_line "after the third round"

# the slew limit of the specification, in ps, the room left below it, and how far a repeater may stand
# from the middle of its driver and loads before it is placed again
set slew_limit 320.0
set slew_room 20.0
set off_path_um 20.0

# the location of a pin's instance, in um
proc pin_xy {pin} {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# repeaters, single-input buffers, that drive a pin near the slew limit; for each, its new place: the
# middle of the driver of its input and the centroid of its loads
set moves [dict create]
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $slew_limit - $slew_room || [get_property $pin direction] ne "input"} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        if {[dict exists $moves $name] || ![get_property [get_lib_cells -of_objects $inst] is_buffer]} {
            continue
        }
        set input [get_pins -of_objects $inst -filter "direction == input"]
        set sources [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
        if {[llength $sources] != 1 || ![llength $loads]} {
            continue
        }
        lassign [pin_xy [lindex $sources 0]] source_x source_y
        set load_x 0.0
        set load_y 0.0
        foreach load $loads {
            lassign [pin_xy $load] x y
            set load_x [expr {$load_x + $x / [llength $loads]}]
            set load_y [expr {$load_y + $y / [llength $loads]}]
        }
        set target [list [expr {($source_x + $load_x) / 2}] [expr {($source_y + $load_y) / 2}]]
        lassign [pin_xy $driver] x y
        set off [expr {hypot($x - [lindex $target 0], $y - [lindex $target 1])}]
        if {$off < $off_path_um} {
            utl::warn FLW 948 [format "eco: slew %.1f ps at %s, repeater %s already %.1f um from the middle" \
                $slew [get_full_name $pin] $name $off]
            continue
        }
        utl::info FLW 949 [format "eco: slew %.1f ps, hold %.1f ps at %s: repeater %s from (%.1f, %.1f) to (%.1f, %.1f) um" \
            $slew [get_property $pin slack_min] [get_full_name $pin] $name $x $y {*}$target]
        dict set moves $name $target
    }
}

# Each repeater is replaced by a new instance of its master at its new place, so that the legalizer moves
# it and the round routes its nets again; the other cells stay locked.
eco_begin
set block [ord::get_db_block]
set count 0
dict for {name target} $moves {
    set old [$block findInst $name]
    set new [odb::dbInst_create $block [$old getMaster] eco_repeater_$count]
    foreach iterm [$old getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            set pin_name [[$iterm getMTerm] getName]
            $iterm disconnect
            [$new findITerm $pin_name] connect $net
        }
    }
    odb::dbInst_destroy $old
    lassign $target x y
    $new setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $new setPlacementStatus PLACED
    incr count
}
utl::info FLW 950 "eco: $count repeaters placed again"
eco_end
# The moved nets keep their old parasitics in this session; the final report times the new wires.

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
