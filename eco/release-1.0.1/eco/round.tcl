# The round helper of the release 1.0.1 ECO on the released top. It is the round helper of the top's flow
# (flow/common/eco.tcl) with one difference: where that one's router stops on a pin without an access point
# (DRT-1231) it routes every signal net again (FLW-0939), which in release 1.0's second round rerouted
# 44,196 nets and moved setup by 12.4 ps. Here only the net of that pin is routed again with the new nets,
# and a second stop at the same pin is an error, so that the clock trunk and every other released wire stay
# as they are.
#
# A round: note the cells, take the fillers out and open incremental global routing; once the caller's
# edit is done, legalize only new and resized cells, route the nets on a new or moved cell, and fill.
proc eco_begin {} {
    set block [ord::get_db_block]
    set ::eco_before [dict create]
    foreach inst [$block getInsts] {
        dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    remove_fillers

    # A fresh router holds the tree's double-spacing rule against the supply rails, which the routed level
    # meets only at the LEF's spacing, as sign-off judges it: on the tile that left 227 spacing markers
    # between clock nets and rails that no pass could clear. The rule is taken off for the ECO.
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }

    # the level's routing layers and adjustments, as its global route had them; without them the router
    # was free of the level's layer range and left 227 violations on the tile
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -start_incremental
}

proc eco_end {} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_before $name] || [lindex [dict get $::eco_before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $::eco_before [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    # A cell that kept its place and its master's width keeps its wires.
    set rerouted [dict create]
    set db [ord::get_db]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_before $name]} {
            lassign [dict get $::eco_before $name] master_before x y
            if {[list $x $y] eq [$inst getLocation] && \
                    [[$db findMaster $master_before] getWidth] == [[$inst getMaster] getWidth]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set rerouted [$net getName] $net
            }
        }
    }
    dict for {name net} $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 931 "eco: [llength $changed] cells added or resized, [dict size $rerouted] nets routed again"
    global_route -end_incremental

    # Incremental global routing also drops the wires of nets that repair only tried, so the router runs
    # whenever any signal net has lost its wire.
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" \
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    utl::info FLW 936 "eco: $unrouted nets without wires after global routing"
    # Only the nets without wires are routed. Where the router stops on a pin without an access point
    # (DRT-1231), the wires of that pin's net are taken off too, and the router runs again on the nets
    # without wires, at most three times; it never routes every net again. A second stop at the same pin
    # ends the round.
    set retried {}
    while {$unrouted} {
        set route_log $::env(RESULTS_DIR)/eco_route.log
        set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
            -droute_end_iter 64 -verbose 1]
        if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
            break
        }
        set stream [open $route_log r]
        set text [read $stream]
        close $stream
        if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
            error $message
        }
        if {$pin_name in $retried || [llength $retried] >= 3} {
            utl::error FLW 951 "eco: no access point at $pin_name after [llength $retried] new starts ([join $retried {, }]); the round routes no other net"
        }
        lappend retried $pin_name
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 967 "eco: no instance for the pin $pin_name"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        utl::warn FLW 968 "eco: no access point at $pin_name; its net [$net getName] is routed again with the new nets"
        global_route -start_incremental
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}

proc eco_slack_line {label} {
    utl::info FLW 930 [format "%s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints)" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
}
