# A leaf of the clock tree that reaches a sink far outside its cluster breaks the clock slew limit there
# (tile-signoff-7: 65.2 ps at the typical corner on hv_out_data[486], 67 um from its leaf buffer, where the
# limit is 60 ps; fabric-grt-3: 66.3 ps on reg_bridge.response_data[0]). Such a sink moves to the nearest
# leaf buffer of the same gated or ungated clock. Only standard-cell sinks move; a tile's clock pin stays on
# its trunk. The procedure returns the nets whose sinks changed, for the caller to route again.
proc clock_sinks_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a flop's or a clock gate's clock pin, not a buffer of the tree nor a tile
proc clock_sinks_is_register {iterm} {
    if {[$iterm isOutputSignal]} {
        return 0
    }
    return [regexp {^(SDF|DFF|ASYNC|ICG)} [[[$iterm getInst] getMaster] getName]]
}

# the leaf nets of the tree, by the clock that they were built for, with their drivers
proc clock_sinks_leaves {} {
    set leaves [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {^clknet_(?:leaf_\d+_|\d+_\d+__leaf_)(.+)$} [$net getName] -> root]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict lappend leaves $root [list $net [$iterm getInst]]
                }
            }
        }
    }
    return $leaves
}

proc move_far_clock_sinks {limit_microns} {
    set leaves [clock_sinks_leaves]
    set limit [ord::microns_to_dbu $limit_microns]
    set moves {}
    dict for {root drivers} $leaves {
        foreach entry $drivers {
            lassign $entry net driver
            lassign [clock_sinks_centre $driver] driver_x driver_y
            foreach iterm [$net getITerms] {
                if {![clock_sinks_is_register $iterm]} {
                    continue
                }
                lassign [clock_sinks_centre [$iterm getInst]] x y
                set best_distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                if {$best_distance <= $limit} {
                    continue
                }
                set best ""
                foreach other $drivers {
                    lassign [clock_sinks_centre [lindex $other 1]] other_x other_y
                    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                    if {$distance < $best_distance} {
                        set best [lindex $other 0]
                        set best_distance $distance
                    }
                }
                if {$best ne ""} {
                    lappend moves [list $iterm $net $best $best_distance]
                }
            }
        }
    }
    set changed [dict create]
    foreach move $moves {
        lassign $move iterm from to distance
        $iterm disconnect
        $iterm connect $to
        utl::info FLW 937 [format "clock sink %s/%s from %s to %s, %.1f um away" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [$from getName] [$to getName] [ord::dbu_to_microns $distance]]
        dict set changed [$from getName] $from
        dict set changed [$to getName] $to
    }
    utl::info FLW 938 "[llength $moves] clock sinks moved to a nearer leaf"
    return [dict values $changed]
}

# The sinks that stay far from their leaf, since no leaf of their clock is nearer, for a report or a
# split buffer: a list of {iterm net driver distance}.
proc far_clock_sinks {limit_microns} {
    set limit [ord::microns_to_dbu $limit_microns]
    set found {}
    dict for {root drivers} [clock_sinks_leaves] {
        foreach entry $drivers {
            lassign $entry net driver
            lassign [clock_sinks_centre $driver] driver_x driver_y
            foreach iterm [$net getITerms] {
                if {![clock_sinks_is_register $iterm]} {
                    continue
                }
                lassign [clock_sinks_centre [$iterm getInst]] x y
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                if {$distance > $limit} {
                    lappend found [list $iterm $net $driver $distance]
                }
            }
        }
    }
    return $found
}

# A sink that stays far from its leaf gets a buffer of its own halfway along, so that neither half of the
# wire carries the whole of it; the caller legalizes the buffer. Returns the nets that changed.
proc split_far_clock_sinks {limit_microns master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set changed {}
    set count 0
    foreach entry [far_clock_sinks $limit_microns] {
        lassign $entry iterm net driver distance
        lassign [clock_sinks_centre $driver] driver_x driver_y
        lassign [clock_sinks_centre [$iterm getInst]] x y
        set name "clock_split_$count"
        incr count
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $iterm connect $output
        $buffer setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
        $buffer setPlacementStatus PLACED
        utl::info FLW 940 [format "clock sink %s/%s, %.1f um from %s, split by %s" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [ord::dbu_to_microns $distance] [$net getName] $name]
        lappend changed $net $output
    }
    utl::info FLW 941 "$count far clock sinks split"
    return $changed
}
