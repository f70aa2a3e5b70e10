# Release 1.0.1 ECO, second stage, on the first stage's database (eco/repeaters.tcl): release 1.0's setup
# and hold margins restored with new cells alone.
#
# The first stage takes the released scan_in wires away from beside the clock trunk. On M6 beside
# clock_trunk_repeater_0_output the extractor then counts 4.3 fF more to ground where it had counted 2.5 fF
# of coupling to those wires, 1.8 fF more in all at the slow corner, so the trunk's west half (tiles 0 to 3
# and the strip's quarters under them) is clocked about 2 ps later. Sign-off on the first stage's database
# (eco-signoff-2) read setup +11.1 ps and hold +2.9 ps against release 1.0's +13.3 and +3.1, which are the
# ECO's goals. No released cell may be resized, moved or removed and the clock tree stays as it is, so this
# stage only adds cells: setup repair by buffering and by splitting loads off the path (no sizing, swapping,
# cloning or buffer removal) to ECO_SETUP_MARGIN_PS, then hold buffers to ECO_HOLD_MARGIN_PS, with both
# corners loaded, as in the session that read release 1.0 at setup +13.3 ps and hold +2.8 ps (eco-1).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/eco/round.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(FABRIC_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
eco_slack_line "first stage"
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Setup: a driver on a path under the margin that drives several loads with a slow edge keeps the loads on
# such paths, and the loads with at least ECO_SPLIT_SPARE_PS of setup slack go behind one new buffer beside
# them. Without that bound (second try) the loads moved behind the buffers went from over 20 ps to -15.8 ps.
# repair_timing's own buffering (-sequence buffer,split) inserted two buffers and could not buffer the drivers that matter (RSZ-0075 at _33459_,
# _35473_ and _35475_ in the first try, when sign-off read +12.2 ps on them); it runs after the split.
set ::split_count 0
proc split_loads {margin_ps spare_ps buffer_cell} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 10 \
        -slack_max $margin_ps -sort_by_slack]
    set critical [dict create]
    set drivers [dict create]
    foreach path_end $paths {
        foreach pin [[$path_end path] pins] {
            dict set critical [get_full_name $pin] 1
            if {[$pin is_driver] && ![$pin is_top_level_port]} {
                dict set drivers [get_full_name $pin] $pin
            }
        }
    }
    set split 0
    dict for {driver pin} $drivers {
        if {[get_property $pin slew_max] < 80} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set others {}
        foreach load $loads {
            if {![dict exists $critical [get_full_name $load]] && [get_property $load slack_max] >= $spare_ps} {
                lappend others $load
            }
        }
        if {[llength $loads] < 4 || [llength $others] < 2} {
            continue
        }
        set x 0.0
        set y 0.0
        foreach load $others {
            lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] lx ly
            set x [expr {$x + $lx}]
            set y [expr {$y + $ly}]
        }
        set x [ord::dbu_to_microns [expr {int($x / [llength $others])}]]
        set y [ord::dbu_to_microns [expr {int($y / [llength $others])}]]
        set name eco_split_$::split_count
        insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] -load_pins $others -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net
        utl::info FLW 971 [format "eco: %s drives %d loads; %d with at least %.0f ps of setup slack moved behind %s at (%.1f, %.1f)" \
            $driver [llength $loads] [llength $others] $spare_ps $name $x $y]
        incr split
        incr ::split_count
    }
    return $split
}

eco_begin
foreach pass {1 2} {
    set count [split_loads $setup_margin $::env(ECO_SPLIT_SPARE_PS) $::env(ECO_SPLIT_BUFFER)]
    eco_slack_line "pass $pass, $count drivers' loads split"
    if {!$count} {
        break
    }
}
repair_timing -setup -setup_margin $setup_margin -sequence $::env(ECO_SETUP_MOVES) -skip_pin_swap \
    -skip_gate_cloning -skip_size_down -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap \
    -max_buffer_percent 1 -verbose
eco_slack_line "setup repaired"
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -max_buffer_percent 1 -verbose
eco_slack_line "hold repaired"

# every released cell keeps its master; the round keeps their places
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
if {[llength $resized]} {
    utl::error FLW 969 "eco: [llength $resized] released cells resized, first [lrange $resized 0 4]"
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        incr added
    }
}
utl::info FLW 970 "eco: $added cells added by the margin stage, no released cell resized"
if {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY) ne ""} {
    utl::info FLW 964 "eco: plan only, nothing routed or written"
    exit
}
# The routed top has global-routing cells that are already full in the global router's count, so the
# incremental global route of the new cells' nets finished with congestion (GRT-0116) on the first try; the
# congestion is left to the detailed router, whose result sign-off's routing check judges.
rename global_route stock_global_route
proc global_route {args} {
    if {"-end_incremental" in $args} {
        lappend args -allow_congestion
    }
    stock_global_route {*}$args
}
eco_end

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
