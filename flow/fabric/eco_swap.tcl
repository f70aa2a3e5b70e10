# Third ECO round on the routed top: threshold-voltage swaps alone, so that no wire changes.
#
# The second round's repair met setup at the slow corner (+7.2 ps), but its router found a pin without an
# access point and routed every net again, and the new wires moved the staging reads by about 20 ps:
# sign-off of that database (fabric-signoff-6) read setup -12.4 ps at the slow corner on one endpoint and one
# data pin at 0.334 ns against the 0.32 ns slew limit. An RVT cell and its LVT twin have the same outline,
# pins and obstructions in the LEF; only the threshold implant differs. Swapping one for the other therefore
# keeps every wire, and no router runs, so the slack of this round is the slack of the database it writes.
#
# Both corners are loaded. A cell is swapped only when the worst hold slack at its output, over both
# corners, leaves the guard, since a faster cell shortens the hold paths through it as well.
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
eco_slack_line "after the second round"

set setup_margin $::env(FABRIC_ECO_SWAP_SETUP_MARGIN)
set hold_guard $::env(FABRIC_ECO_SWAP_HOLD_GUARD)
# the slew limit of the specification at the slow corner, in ps, and the room left below it
set slew_limit 320.0
set slew_room 20.0

# the LVT twin of an RVT cell, or "" if the cell is not RVT or has no twin
proc lvt_twin {inst} {
    set name [get_property $inst ref_name]
    if {![regexp {^(.+)_ASAP7_75t_R$} $name -> base]} {
        return ""
    }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
    if {![llength $twin]} {
        return ""
    }
    return [lindex $twin 0]
}

# the worst hold slack, in ps, over the output pins of an instance
proc output_hold_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Each swap makes the timer update every slack, so the candidates of a pass are gathered first, with their
# hold slack before the pass, and swapped together; the hold line after each pass shows what they did.
proc swap_all {candidates hold_guard} {
    set changed 0
    dict for {name reason} $candidates {
        set inst [get_cells $name]
        set twin [lvt_twin $inst]
        set hold [output_hold_slack $inst]
        if {$hold < $hold_guard} {
            utl::info FLW 946 [format "eco: %s %s kept, hold %.1f ps at its output" $name \
                [get_property $inst ref_name] $hold]
            continue
        }
        utl::info FLW 945 [format "eco: %s %s to %s (%s), hold %.1f ps at its output" $name \
            [get_property $inst ref_name] [get_name $twin] $reason $hold]
        lappend swaps $inst $twin
    }
    foreach {inst twin} [expr {[info exists swaps] ? $swaps : {}}] {
        replace_cell $inst $twin
        incr changed
    }
    return $changed
}

set swapped 0
# setup: every data-path driver of each path below the margin, from the endpoint back to the launching
# register, which is swapped too; the clock path is left alone
foreach pass {1 2 3} {
    set candidates [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
            -slack_max $setup_margin -sort_by_slack] {
        set slack [get_property $path_end slack]
        foreach pin [[$path_end path] pins] {
            if {![$pin is_driver] || [$pin is_top_level_port]} {
                continue
            }
            set inst [$pin instance]
            if {[lvt_twin $inst] ne "" && ![dict exists $candidates [get_full_name $inst]]} {
                dict set candidates [get_full_name $inst] [format "setup %.1f ps" $slack]
            }
        }
    }
    set changed [swap_all $candidates $hold_guard]
    incr swapped $changed
    eco_slack_line "pass $pass, $changed cells swapped"
    if {!$changed || [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $setup_margin} {
        break
    }
}

# slew: the driver of each input pin within the room below the limit at the slow corner
set candidates [dict create]
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $slew_limit - $slew_room || [get_property $pin direction] ne "input"} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        if {[lvt_twin $inst] eq ""} {
            utl::warn FLW 947 [format "eco: slew %.1f ps at %s, driver %s %s has no LVT twin" $slew \
                [get_full_name $pin] [get_full_name $inst] [get_property $inst ref_name]]
        } elseif {![dict exists $candidates [get_full_name $inst]]} {
            dict set candidates [get_full_name $inst] [format "slew %.1f ps at %s" $slew [get_full_name $pin]]
        }
    }
}
incr swapped [swap_all $candidates $hold_guard]
utl::info FLW 931 "eco: $swapped cells swapped to LVT, no net routed again"
eco_slack_line "swapped"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
