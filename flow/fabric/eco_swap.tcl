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
#
# Paths whose cells are all LVT already keep their slack under the first passes (fabric-route-6: the
# counters' updates from the register bus, launched 88 ps later on the tree than captured, all LVT, stayed at
# +14.7 ps against the release goal of +21.5 ps). Their cells then
# take the SLVT twin, which again has the LVT cell's outline, pins and obstructions and differs only in the
# threshold implant; the round and the stages after it read the SLVT Liberty (flow/fabric/config_eco.mk),
# and the SLVT cells' LEF joins the database here.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/common/eco.tcl
read_db $::env(ECO_ODB)
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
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

# the twin of a cell one threshold lower, RVT to LVT or LVT to SLVT, or "" if the cell has no such twin
# or is not of the flavour that the pass swaps
set ::twin_suffix [dict create R L L SL]
proc faster_twin {inst from} {
    set name [get_property $inst ref_name]
    if {![regexp "^(.+)_ASAP7_75t_${from}\$" $name -> base]} {
        return ""
    }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_[dict get $::twin_suffix $from]]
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
proc swap_all {candidates hold_guard from} {
    set changed 0
    dict for {name reason} $candidates {
        set inst [get_cells $name]
        set twin [faster_twin $inst $from]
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
# setup: every data-path driver of each path below the margin, from the endpoint back to the startpoint; the
# launching register and its clock's network keep their cells. RVT cells first; LVT cells to SLVT only on
# the paths that are still below the margin once no RVT cell is left on them.
foreach {from passes} {R {1 2 3} L {4 5 6}} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $setup_margin} {
        break
    }
    foreach pass $passes {
        set candidates [dict create]
        foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                -slack_max $setup_margin -sort_by_slack] {
            set slack [get_property $path_end slack]
            # The path's pins run from the endpoint back to the startpoint and on through the launching
            # clock's network: the walk ends at the startpoint.
            set start [get_full_name [get_property $path_end startpoint]]
            foreach pin [[$path_end path] pins] {
                if {[get_full_name $pin] eq $start} {
                    break
                }
                if {![$pin is_driver] || [$pin is_top_level_port]} {
                    continue
                }
                set inst [$pin instance]
                if {[faster_twin $inst $from] ne "" && ![dict exists $candidates [get_full_name $inst]]} {
                    dict set candidates [get_full_name $inst] [format "setup %.1f ps" $slack]
                }
            }
        }
        set changed [swap_all $candidates $hold_guard $from]
        incr swapped $changed
        eco_slack_line "pass $pass, $changed cells swapped from ${from}VT"
        if {!$changed || [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $setup_margin} {
            break
        }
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
        if {[faster_twin $inst R] eq ""} {
            utl::warn FLW 947 [format "eco: slew %.1f ps at %s, driver %s %s has no LVT twin" $slew \
                [get_full_name $pin] [get_full_name $inst] [get_property $inst ref_name]]
        } elseif {![dict exists $candidates [get_full_name $inst]]} {
            dict set candidates [get_full_name $inst] [format "slew %.1f ps at %s" $slew [get_full_name $pin]]
        }
    }
}
incr swapped [swap_all $candidates $hold_guard R]
utl::info FLW 931 "eco: $swapped cells swapped to a lower threshold, no net routed again"
eco_slack_line "swapped"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
