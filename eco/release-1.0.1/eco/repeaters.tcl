# Release 1.0.1 ECO on the released top: repeaters on each net that brings a tile input pin over its slew
# limit, or loads a tile output pin over its load limit, and only those nets routed again.
#
# In release 1.0 each scan_in[k] of the core chains runs about 450 um from its port at the middle of the
# south edge to tile 0's west pin with no repeater. The tile's Liberty carried no limits, so neither repair
# nor sign-off held the tile's pins to anything. This session reads the tile's limited Liberty (the
# specification's limits at the tile's pins), times the top with scan_en free, as the flow does, and:
#
# - lists the worst slew at each tile input pin group and the load at each tile output pin group;
# - takes each net over a limit, which must have one driver and one load; a net with more is an error,
#   since a tree needs a plan of its own;
# - lays repeaters along the net's path: from the driver down to the strip's upper rows, along the strip,
#   and up the margin rows beside the tile to the pin, one next to the tile pin and the rest at most
#   ECO_SEGMENT_UM apart;
# - sizes each repeater for the wire that it drives, from the buffer list, by the slew at its load on
#   wires estimated from placement at the slow corner;
# - closes the round: only the new repeaters are legalized, only their nets are routed, and the router's
#   stop on a pin without an access point ends the round (eco/round.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/eco/round.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(FABRIC_SDC)
set_propagated_clock [all_clocks]
# Development only: with ECO_SPEF empty the wires are estimated from placement, and with ECO_PLAN_ONLY set
# the session stops after the plan and the sizing, before any routing, and writes nothing.
set plan_only [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY) ne ""}]
if {$::env(ECO_SPEF) eq ""} {
    utl::warn FLW 963 "eco: no SPEF, wires estimated from placement (development only)"
    estimate_parasitics -placement
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}
eco_slack_line "release 1.0"

# the specification's limits at the tile's pins, as PATTERN=FIGURE words, the first match for each pin
set slew_limits $::env(ECO_SLEW_LIMITS)
set load_limits $::env(ECO_LOAD_LIMITS)
set segment_um $::env(ECO_SEGMENT_UM)
# the slew that a repeater may leave at its load, in ps, under every pin's limit, with room for routing
set slew_target $::env(ECO_SLEW_TARGET_PS)

proc limit_of {words name} {
    foreach word $words {
        lassign [split $word =] pattern figure
        if {[string match $pattern $name]} {
            return $figure
        }
    }
    return ""
}
set buffers $::env(ECO_BUFFERS)
set block [ord::get_db_block]

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# the tiles, by position from the west
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hvr_tile"} {
        lappend tiles [list [um [[$inst getBBox] xMin]] $inst]
    }
}
set tiles [lmap entry [lsort -real -index 0 $tiles] {lindex $entry 1}]
if {[llength $tiles] != 8} {
    utl::error FLW 952 "eco: [llength $tiles] tiles found, 8 expected"
}
set tile_bottom [um [[[lindex $tiles 0] getBBox] yMin]]
# the strip's top: the highest row that ends below the tiles
set strip_top 0.0
foreach row [$block getRows] {
    set high [um [[$row getBBox] yMax]]
    if {$high <= $tile_bottom && $high > $strip_top} {
        set strip_top $high
    }
}
# repeaters in the strip go to its upper rows, nearest the tiles
set travel_y [expr {$strip_top - 1.0}]
utl::info FLW 953 [format "eco: tiles from y %.2f um, strip top %.2f um, repeaters along the strip at y %.2f um" \
    $tile_bottom $strip_top $travel_y]

# the port group of a tile pin
proc pin_group {name} {
    foreach pattern {hv_in_* result_* cfg_* rst_n scan_en scan_in* hv_out_* key_* blk_* scan_out* clk} {
        if {[string match $pattern $name]} {
            return $pattern
        }
    }
    return other
}

# load on a net at the slow corner, in fF
proc net_load_ff {net} {
    return [expr {[$net capacitance [sta::find_scene slow] max] * 1e15}]
}

# the tile pins over their limits, and each group's worst, at the corner that the timer reports worst
set over [dict create]
set worst [dict create]
foreach tile $tiles {
    set tile_name [$tile getName]
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [[$iterm getMTerm] getName]
        set group [pin_group $name]
        set pin [get_pins $tile_name/$name]
        if {[$iterm isInputSignal]} {
            if {$group eq "clk"} {
                continue
            }
            set figure [get_property $pin slew_max]
            set limit [limit_of $slew_limits $name]
        } else {
            set figure [net_load_ff [get_nets -of_objects $pin]]
            set limit [limit_of $load_limits $name]
        }
        if {$limit eq ""} {
            utl::error FLW 962 "eco: no limit for tile pin $name"
        }
        set key "$tile_name $group"
        if {![dict exists $worst $key] || $figure > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $figure $name]
        }
        if {$figure > $limit} {
            dict set over [$net getName] [list $tile_name/$name $figure $limit]
        }
    }
}
dict for {key entry} $worst {
    lassign $entry figure name
    utl::info FLW 954 [format "eco: before: %s worst %.1f at %s" $key $figure $name]
}
dict for {net_name entry} $over {
    utl::info FLW 955 [format "eco: before: %s %.1f over its limit %.1f on net %s" {*}$entry $net_name]
}

# the driver and the load of a two-terminal net, each as {kind object x y}: kind is port or pin
proc terminal_xy {object kind} {
    if {$kind eq "port"} {
        set box [[lindex [$object getBPins] 0] getBBox]
    } else {
        set box [$object getBBox]
    }
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the terminals of a net, each as {kind object x y}, kind port or pin: its drivers and its loads
proc net_terminals {net} {
    set drivers {}
    set loads {}
    foreach bterm [$net getBTerms] {
        set entry [list port $bterm {*}[terminal_xy $bterm port]]
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers $entry
        } else {
            lappend loads $entry
        }
    }
    foreach iterm [$net getITerms] {
        set entry [list pin $iterm {*}[terminal_xy $iterm pin]]
        if {[$iterm isOutputSignal]} {
            lappend drivers $entry
        } else {
            lappend loads $entry
        }
    }
    if {[llength $drivers] != 1} {
        utl::error FLW 956 "eco: net [$net getName] has [llength $drivers] drivers, one expected"
    }
    return [list [lindex $drivers 0] $loads]
}

# The point just outside the tile edge that a tile pin stands on, in the rows beside it: the margin rows
# beside tiles 0 and 7, the strip under the tiles or the band above them. Any other terminal is its own
# point.
proc beside {terminal} {
    lassign $terminal kind object x y
    if {$kind ne "pin" || [[[$object getInst] getMaster] getName] ne "hvr_tile"} {
        return [list $x $y]
    }
    set box [[$object getInst] getBBox]
    set edges [list \
        [list [expr {abs($x - [um [$box xMin]])}] [expr {[um [$box xMin]] - 2.6}] $y] \
        [list [expr {abs($x - [um [$box xMax]])}] [expr {[um [$box xMax]] + 2.6}] $y] \
        [list [expr {abs($y - [um [$box yMin]])}] $x [expr {[um [$box yMin]] - 2.0}]] \
        [list [expr {abs($y - [um [$box yMax]])}] $x [expr {[um [$box yMax]] + 2.0}]]]
    return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
}

# The path of a net as a list of corner points: from the driver (or the point beside it) down or up to the
# strip's travel height, along the strip, and up to the point beside the load.
proc net_path {driver load} {
    lassign [beside $driver] x0 y0
    lassign [beside $load] x1 y1
    return [list [list $x0 $y0] [list $x0 $::travel_y] [list $x1 $::travel_y] [list $x1 $y1]]
}

proc path_length {points} {
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    return $length
}

# the point at a distance along a path
proc path_point {points distance} {
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set leg [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        if {$distance <= $leg || $b eq [lindex $points end]} {
            set t [expr {$leg > 0 ? min(1.0, $distance / $leg) : 0.0}]
            return [list [expr {[lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0])}] \
                [expr {[lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1])}]]
        }
        set distance [expr {$distance - $leg}]
    }
}

# The places of a net's repeaters, from its driver towards its load. A net with one driver and one load
# gets one repeater beside each tile terminal and the rest evenly along its path, at most segment_um
# apart. A net with more loads keeps its wires to them; the tile pin alone is split off by one repeater
# beside it.
proc repeater_places {driver loads tile_terminal} {
    if {[llength $loads] != 1} {
        return [list [beside $tile_terminal]]
    }
    set load [lindex $loads 0]
    set points [net_path $driver $load]
    set length [path_length $points]
    set places {}
    if {[beside $driver] ne [lrange $driver 2 3]} {
        lappend places [path_point $points 0.0]
    }
    set between [expr {max(0, int(ceil($length / $::segment_um)) - 1)}]
    for {set i 1} {$i <= $between} {incr i} {
        lappend places [path_point $points [expr {$i * $length / ($between + 1)}]]
    }
    if {[beside $load] ne [lrange $load 2 3]} {
        lappend places [path_point $points $length]
    }
    return $places
}

# Repeaters on each net over a limit, in a chain from the driver's side. For a tile input the net keeps its
# driver and other loads and feeds the first repeater, and the last repeater drives the tile pin alone. For
# a tile output the tile pin drives the first repeater alone, and the last drives the net's loads.
eco_begin
set db [ord::get_db]
set first_buffer [$db findMaster [lindex $buffers 0]]
set chains [dict create]
set count 0
dict for {net_name entry} $over {
    set net [$block findNet $net_name]
    lassign $entry pin_name
    lassign [split $pin_name /] tile_name terminal_name
    set tile_iterm [[$block findInst $tile_name] findITerm $terminal_name]
    set tile_terminal [list pin $tile_iterm {*}[terminal_xy $tile_iterm pin]]
    lassign [net_terminals $net] driver loads
    set input [expr {![$tile_iterm isOutputSignal]}]
    set places [repeater_places $driver $loads $tile_terminal]

    $tile_iterm disconnect
    if {$input} {
        set input_net $net
    } else {
        set input_net [odb::dbNet_create $block eco_pin_net_$count]
        $tile_iterm connect $input_net
    }
    set chain {}
    foreach place $places {
        set name eco_pin_repeater_$count
        set inst [odb::dbInst_create $block $first_buffer $name]
        [$inst findITerm A] connect $input_net
        if {!$input && $place eq [lindex $places end]} {
            set output_net $net
        } else {
            set output_net [odb::dbNet_create $block eco_pin_net_[expr {$input ? $count : $count + 1}]]
        }
        [$inst findITerm Y] connect $output_net
        lassign $place x y
        set width [$first_buffer getWidth]
        set height [$first_buffer getHeight]
        $inst setLocation [expr {[ord::microns_to_dbu $x] - $width / 2}] [expr {[ord::microns_to_dbu $y] - $height / 2}]
        $inst setPlacementStatus PLACED
        lappend chain $name
        set input_net $output_net
        incr count
    }
    if {$input} {
        $tile_iterm connect $input_net
    }
    dict set chains $net_name $chain
    utl::info FLW 959 [format "eco: net %s at %s, %d loads, %d repeaters: %s" $net_name $pin_name [llength $loads] \
        [llength $chain] [join [lmap name $chain {format "%s (%.1f, %.1f)" $name \
        {*}[lmap v [[$block findInst $name] getLocation] {um $v}]}] ", "]]
}
utl::info FLW 960 "eco: $count repeaters on [dict size $chains] nets"

# The clock trunk's root sits in the strip at the middle of the die, beside the south-edge ports, and its
# output net runs to the trunk repeaters on either side (clock_trunk_root_output). In the first ECO (eco-1,
# eco-signoff-1) the nets from the scan_in ports ran on the tracks next to that net for about 70 um; the
# coupling (2.7 fF on clock_trunk_root_output, 1.8 fF on clock_trunk_repeater_0_output at the slow corner)
# delayed the trunk to tiles 0 to 3 by 7 to 10 ps and broke the top's hold at the fast corner by 4.2 ps.
# Every routed net with a terminal in the strip within the span of the root net's terminals therefore keeps
# free tracks from every other wire: spacing of five times the layer's minimum on M4 to M7 (two free tracks),
# the layers on which the root net ran beside them. A spacing rule on every routed net, M2 and M3 included
# (eco-2, first try), left the router at 2,030 violations after two passes against 43 without it, and was
# stopped; with it on these nets alone, M2 and M3 included (second try), the router stopped in its third
# pass on a pin without an access point beside them (FLW-0951).
set root_terminals [lindex [net_terminals [$block findNet clock_trunk_root_output]] 1]
lappend root_terminals [lindex [net_terminals [$block findNet clock_trunk_root_output]] 0]
set root_x [lmap terminal $root_terminals {lindex $terminal 2}]
set root_west [tcl::mathfunc::min {*}$root_x]
set root_east [tcl::mathfunc::max {*}$root_x]
utl::info FLW 966 [format "eco: clock trunk root's span in the strip from x %.1f to %.1f um" $root_west $root_east]
create_ndr -name eco_spacing -spacing {M4 0.120 M5 0.120 M6 0.160 M7 0.160}
set spaced {}
dict for {net_name chain} $chains {
    set names [list $net_name]
    foreach name $chain {
        lappend names [[[[$block findInst $name] findITerm Y] getNet] getName]
    }
    foreach name $names {
        lassign [net_terminals [$block findNet $name]] driver loads
        foreach terminal [concat [list $driver] $loads] {
            lassign $terminal kind object x y
            if {$x >= $root_west && $x <= $root_east && $y <= $strip_top} {
                assign_ndr -ndr eco_spacing -net $name
                lappend spaced $name
                break
            }
        }
    }
}
utl::info FLW 965 "eco: [llength $spaced] nets routed with the spacing rule eco_spacing: [join $spaced {, }]"

# Sizing on wires estimated from placement at the slow corner: each repeater whose load sees more than the
# target slew takes the next buffer of the list, until it meets the target or the list ends.
if {$count} {
    estimate_parasitics -placement
    foreach pass [lrange $buffers 1 end] {
        set resized 0
        dict for {net_name chain} $chains {
            foreach name $chain {
                set inst [get_cells $name]
                set output [get_pins $name/Y]
                set slew 0.0
                foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                    set slew [expr {max($slew, [get_property $pin slew_max])}]
                }
                set master [get_property $inst ref_name]
                set index [lsearch -exact $buffers $master]
                if {$slew > $slew_target && $index + 1 < [llength $buffers]} {
                    replace_cell $inst [lindex [get_lib_cells */[lindex $buffers [expr {$index + 1}]]] 0]
                    incr resized
                }
            }
        }
        estimate_parasitics -placement
        if {!$resized} {
            break
        }
    }
    dict for {net_name chain} $chains {
        foreach name $chain {
            set output [get_pins $name/Y]
            set slew 0.0
            foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
            utl::info FLW 961 [format "eco: %s %s, estimated slew %.1f ps at its load" $name \
                [get_property [get_cells $name] ref_name] $slew]
        }
    }
}
if {$plan_only} {
    utl::info FLW 964 "eco: plan only, nothing routed or written"
    exit
}
eco_end

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
