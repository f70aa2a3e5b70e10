set start [clock seconds]
source [file join [file dirname [info script]] parasitic_annotation.tcl]
source [file join [file dirname [info script]] session_common.tcl]
set corner $::env(TILE_PINS_CORNER)
set report $::env(TILE_PINS_REPORT)
set failures 0

proc finish {} {
    put "session of [expr {[clock seconds] - $::start}] s"
    put "verdict [expr {$::failures ? "FAIL" : "PASS"}]"
    exit [expr {$::failures > 0}]
}

proc ps {value} {
    return [format %.1f [expr {[sta::time_ui_sta $value] * 1e12}]]
}

proc ff {farads} {
    return [format %.2f [expr {$farads * 1e15}]]
}

proc count {number noun} {
    return "$number $noun[expr {$number == 1 ? "" : "s"}]"
}

# port groups of the tile, inputs then outputs
proc group_of {name} {
    foreach group {clk hv_in_* result_* cfg_* rst_n scan_en scan_in hv_out_* key_* blk_* scan_out VDD VSS} {
        if {[string match $group* $name]} {
            return $group
        }
    }
    return ""
}

# The limits as the tile's Liberty writes them, by pin name: direction, max_transition in ps and
# max_capacitance in fF. A bus's own attributes hold for each of its bits that does not set them again.
proc liberty_pin_limits {file cell_name} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    regsub -all {/\*.*?\*/} $text " " text

    if {![regexp {\mtime_unit\s*:\s*"\s*([0-9.]+)\s*(ps|ns)\s*"\s*;} $text -> number unit]} {
        error "$file gives no time_unit in ps or ns"
    }
    set scale(max_transition) [expr {$number * ($unit eq "ns" ? 1000.0 : 1.0)}]
    if {![regexp -nocase {\mcapacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(ff|pf)\s*\)} $text -> number unit]} {
        error "$file gives no capacitive_load_unit in fF or pF"
    }
    set scale(max_capacitance) [expr {$number * ([string tolower $unit] eq "pf" ? 1000.0 : 1.0)}]

    # group heads, closing braces and simple attributes, in the order written
    set statement {([A-Za-z_]\w*)\s*\(([^(){};]*)\)\s*\{|(\})|([A-Za-z_]\w*)\s*:\s*([^;{}:\n]*);}
    set stack {}
    set pins [dict create]
    set cell ""
    set cells 0
    set read [dict create max_transition 0 max_capacitance 0]
    foreach {whole kind arguments close attribute value} [regexp -all -inline $statement $text] {
        if {$kind ne ""} {
            set names [lmap name [split $arguments ,] {string trim $name " \t\n\""}]
            lappend stack [list $kind $names {} {}]
            if {$kind eq "cell"} {
                set cell [lindex $names 0]
            }
            continue
        }
        if {$close eq ""} {
            if {[llength $stack] && $attribute in {direction max_transition max_capacitance}} {
                set value [string trim $value " \t\""]
                if {$attribute ne "direction"} {
                    if {![string is double -strict $value] || $value <= 0} {
                        error "$file: $attribute '$value' of [lindex $stack end 1] is not a positive number"
                    }
                    set value [expr {$value * $scale($attribute)}]
                }
                lset stack end 2 [dict replace [lindex $stack end 2] $attribute $value]
            }
            continue
        }

        if {![llength $stack]} {
            error "$file: a closing brace with no group open"
        }
        lassign [lindex $stack end] kind names attributes bits
        set stack [lrange $stack 0 end-1]
        set parent [lindex $stack end 0]
        set in_cell [expr {$cell eq $cell_name && $parent in {cell bus}}]
        if {$kind eq "pin" && $parent eq "bus" && $in_cell} {
            lset stack end 3 [concat [lindex $stack end 3] [list $names $attributes]]
        } elseif {$kind eq "pin" && $in_cell} {
            foreach name $names {
                dict set pins $name $attributes
            }
        } elseif {$kind eq "bus" && $in_cell} {
            foreach name $names {
                dict set pins $name $attributes
            }
            foreach {bit_names bit_attributes} $bits {
                foreach bit $bit_names {
                    if {[string is digit -strict $bit]} {
                        set bit "[lindex $names 0]\[$bit\]"
                    }
                    dict set pins $bit [dict merge $attributes $bit_attributes]
                }
            }
        } elseif {$kind eq "cell"} {
            incr cells [expr {$cell eq $cell_name}]
            set cell ""
        }
        if {$kind in {pin bus} && $in_cell} {
            foreach limit {max_transition max_capacitance} {
                if {[dict exists $attributes $limit]} {
                    dict incr read $limit [llength $names]
                }
            }
        }
    }
    if {[llength $stack]} {
        error "$file: [count [llength $stack] group] left open at its end"
    }
    if {$cells != 1} {
        error "$file holds $cells cells named $cell_name"
    }

    # a limit written anywhere else, or in a form not read above, stops the session
    foreach limit {max_transition max_capacitance} {
        set written [regexp -all "\\m$limit\\s*:" $text]
        if {$written != [dict get $read $limit]} {
            error "$file writes $limit $written times, [dict get $read $limit] of them read in the pin and bus\
                groups of $cell_name"
        }
    }
    return $pins
}

proc limit_text {limits unit} {
    set figures [lsort -real -unique [lsearch -all -inline -not -exact $limits ""]]
    set missing [llength [lsearch -all -exact $limits ""]]
    if {![llength $figures]} {
        return none
    }
    set text "[format %g [lindex $figures 0]] $unit"
    if {[llength $figures] > 1} {
        set text "[format %g [lindex $figures 0]] to [format %g [lindex $figures end]] $unit"
    }
    if {$missing} {
        append text " and none on [count $missing pin]"
    }
    return $text
}

close [open $report w]
put "slew at the input pins and load at the output pins of the hvr_tile instances of hvr_fabric, corner $corner,\
    flow constraints (no case analysis)"

# inputs
set inputs [dict create \
    "top netlist" $::env(TILE_PINS_TOP_NETLIST) \
    "top SPEF" $::env(TILE_PINS_TOP_SPEF) \
    "tile Liberty" $::env(TILE_PINS_TILE_LIBERTY) \
    "SDC" $::env(TILE_PINS_SDC)]
dict for {what file} $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "$what $file does not exist or is empty"
    } else {
        put "$what $file"
    }
}
put "limits: each data input's max_transition and each output's max_capacitance, as the tile Liberty gives\
    them pin by pin"
if {$::env(TILE_PINS_ESTIMATED)} {
    put "note: the top's parasitics are estimated from its placement, for development only"
}
if {$failures} {
    finish
}

set step ""
set status [catch {
    set step "reading the cells"
    read_corner_cells $::env(TILE_PINS_LIBRARY_DIR) $corner

    set step "reading the tile's Liberty"
    set liberty_pins [liberty_pin_limits $::env(TILE_PINS_TILE_LIBERTY) hvr_tile]
    read_liberty $::env(TILE_PINS_TILE_LIBERTY)

    set step "linking the netlist"
    read_verilog $::env(TILE_PINS_TOP_NETLIST)
    link_design hvr_fabric
    set expected $::env(TILE_PINS_TILES)
    set tiles {}
    foreach tile [get_cells -filter "ref_name == hvr_tile" *] {
        if {![regexp {\[(\d+)\]} [get_full_name $tile] -> index]} {
            error "no tile index in the instance name [get_full_name $tile]"
        }
        lappend tiles [list $index $tile]
    }
    set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
    put "[llength $tiles] tiles, [llength [get_cells *]] instances at the top"
    if {[llength $tiles] != $expected} {
        error "[llength $tiles] instances of hvr_tile, $expected expected"
    }

    set step "reading the parasitics"
    read_spef $::env(TILE_PINS_TOP_SPEF)

    # the flow's own constraints, as the flow times the routed top
    set step "reading the constraints"
    if {[info exists ::env(SIGNOFF_MODE)]} {
        unset ::env(SIGNOFF_MODE)
    }
    set ::clock_tree_built 1
    read_sdc $::env(TILE_PINS_SDC)
    set_propagated_clock [all_clocks]

    set step "checking the annotation"
    lassign [parasitic_annotation] unannotated partial unparsed
    foreach line $unparsed {
        fail "unparsed line of the annotation report: $line"
    }
    put "loaded nets without parasitics: [llength $unannotated], partly annotated: $partial"
    if {[llength $unannotated]} {
        fail "[llength $unannotated] loaded nets have no parasitics, first [lrange $unannotated 0 4]"
    }
    if {$partial} {
        fail "$partial loaded nets are partly annotated"
    }

    set step "sorting the tile pins"
    set inputs {}
    set outputs {}
    set clocks {}
    set tied {}
    set supplies 0
    set limits [dict create]
    set group_limits [dict create]
    foreach tile $tiles {
        foreach pin [get_pins -of_objects $tile] {
            set name [get_property $pin lib_pin_name]
            set group [group_of $name]
            set direction [get_property $pin direction]

            # the timing model lists the supply pins as plain inputs
            if {$group in {VDD VSS}} {
                incr supplies
                continue
            }
            if {$group eq "" || ($direction eq "input") != ($group in {clk hv_in_* result_* cfg_* rst_n scan_en scan_in})} {
                fail "[get_full_name $pin] ($direction) belongs to no group of the tile's ports"
                continue
            }

            # each pin's limit from the Liberty text, looked up once a pin name
            if {![dict exists $limits $name]} {
                set attributes ""
                if {[dict exists $liberty_pins $name]} {
                    set attributes [dict get $liberty_pins $name]
                } elseif {[regexp {^(.+)\[\d+\]$} $name -> bus] && [dict exists $liberty_pins $bus]} {
                    set attributes [dict get $liberty_pins $bus]
                }
                set attribute [expr {$direction eq "input" ? "max_transition" : "max_capacitance"}]
                set limit ""
                if {$attributes eq ""} {
                    fail "$name is in no pin or bus group of hvr_tile in the Liberty text"
                } elseif {![dict exists $attributes direction] || [dict get $attributes direction] ne $direction} {
                    fail "the Liberty text gives $name no direction or another one than the timer ($direction)"
                } elseif {[dict exists $attributes $attribute]} {
                    set limit [dict get $attributes $attribute]
                } elseif {$group ne "clk"} {
                    fail "no limit in the Liberty for $name, [expr {$direction eq "input" ? "a data input" : "an output"}]\
                        without $attribute"
                }
                dict set limits $name $limit
                dict lappend group_limits $group $limit
            }
            set limit [dict get $limits $name]

            if {![llength [get_nets -quiet -of_objects $pin]]} {
                if {$direction eq "input"} {
                    fail "input [get_full_name $pin] is not connected"
                } else {
                    put "output [get_full_name $pin] drives no net"
                }
                continue
            }
            if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                lappend tied [list $pin [sta::pin_sim_logic_value $pin]]
                continue
            }
            if {$group eq "clk"} {
                lappend clocks [list $pin $limit]
            } elseif {$direction eq "input"} {
                lappend inputs [list $pin $group $tile $limit]
            } else {
                lappend outputs [list $pin $group $tile $limit]
            }
        }
    }

    put "\nlimits in the tile Liberty, by group of pins"
    foreach group {clk hv_in_* result_* cfg_* rst_n scan_en scan_in hv_out_* key_* blk_* scan_out} {
        if {![dict exists $group_limits $group]} {
            continue
        }
        set figures [dict get $group_limits $group]
        set attribute [expr {$group in {hv_out_* key_* blk_* scan_out} ? "max_capacitance" : "max_transition"}]
        set unit [expr {$attribute eq "max_capacitance" ? "fF" : "ps"}]
        set text [limit_text $figures $unit]
        if {$text eq "none"} {
            put "limit $group: no $attribute on [count [llength $figures] pin]"
        } else {
            put "limit $group: $attribute $text, [count [llength $figures] pin]"
        }
    }
    put ""
    put "[llength $inputs] data inputs, [llength $clocks] clock inputs and [llength $outputs] outputs timed,\
        [count [llength $tied] pin] held constant by the flow constraints or by tie cells, [count $supplies {supply pin}]\
        not judged"
    foreach entry $tied {
        lassign $entry pin value
        put "constant in the flow [get_full_name $pin] at $value, not judged"
    }

    # Worst of rise and fall at each data input, against the pin's own limit. A pin that switches but has
    # no slew was not reached by the timer, so it fails rather than passing at zero.
    set step "input slew"
    set counts [dict create]
    set worst_slew [dict create]
    set key_limits [dict create]
    set failing [dict create]
    set over {}
    foreach entry $inputs {
        lassign $entry pin group tile limit
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall] || ($rise <= 0 && $fall <= 0)} {
            fail "input [get_full_name $pin] switches but has no slew (rise '$rise', fall '$fall')"
            continue
        }
        set slew [ps [expr {max($rise, $fall)}]]
        set edge [expr {$rise >= $fall ? "rise" : "fall"}]
        set judged_over [expr {$limit ne "" && $slew > $limit}]
        foreach key [list [list $group [get_full_name $tile]] [list $group all]] {
            if {![dict exists $worst_slew $key] || $slew > [lindex [dict get $worst_slew $key] 0]} {
                dict set worst_slew $key [list $slew $edge [get_full_name $pin] $limit]
            }
            dict incr counts $key
            dict lappend key_limits $key $limit
            if {$judged_over || $limit eq ""} {
                dict incr failing $key
            }
        }
        if {$judged_over} {
            lappend over [list $slew $edge [get_full_name $pin] $limit]
        }
    }

    put "\ninput slew, worst of rise and fall, by group and tile"
    foreach group {hv_in_* result_* cfg_* rst_n scan_en scan_in} {
        foreach tile [concat [lmap tile $tiles {get_full_name $tile}] all] {
            set key [list $group $tile]
            if {![dict exists $worst_slew $key]} {
                continue
            }
            lassign [dict get $worst_slew $key] slew edge pin
            set count [dict get $counts $key]
            set result [expr {[dict exists $failing $key] ? "FAIL" : "PASS"}]
            set label [expr {$tile eq "all" ? "group input $group:" : "slew $group $tile:"}]
            put "$label worst $slew ps at $pin ($edge) of [count $count pin],\
                limit [limit_text [dict get $key_limits $key] ps], $result"
        }
    }
    foreach entry [lsort -real -decreasing -index 0 $over] {
        lassign $entry slew edge pin limit
        fail "input slew $slew ps ($edge) at $pin is over the limit of [format %g $limit] ps"
    }
    set slew_over [llength $over]

    # The trunk into each tile clock pin is judged by the clock insertion and flat timing checks. A
    # max_transition on clk in the Liberty is judged here as well.
    set step "clock pin slew"
    put "\nslew at the tile clock pins"
    set clock_slews {}
    set clock_limits {}
    set clock_over 0
    foreach entry $clocks {
        lassign $entry pin limit
        lappend clock_limits $limit
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {[string is double -strict $rise] && [string is double -strict $fall] && ($rise > 0 || $fall > 0)} {
            put "clk [get_full_name $pin]: [ps $rise] ps rise, [ps $fall] ps fall"
            set slew [ps [expr {max($rise, $fall)}]]
            set edge [expr {$rise >= $fall ? "rise" : "fall"}]
            lappend clock_slews [list $slew $edge [get_full_name $pin]]
            if {$limit ne "" && $slew > $limit} {
                fail "clk slew $slew ps ($edge) at [get_full_name $pin] is over the limit of [format %g $limit] ps"
                incr clock_over
            }
        } elseif {$limit ne ""} {
            fail "clk [get_full_name $pin] has a limit but no slew (rise '$rise', fall '$fall')"
        } else {
            put "clk [get_full_name $pin]: no slew"
        }
    }
    set clock_limit [limit_text $clock_limits ps]
    if {[llength $clock_slews]} {
        lassign [lindex [lsort -real -decreasing -index 0 $clock_slews] 0] slew edge pin
        set result [expr {$clock_limit eq "none" ? "not judged" : ($clock_over ? "FAIL" : "PASS")}]
        put "group clock clk: worst $slew ps at $pin ($edge) of [count [llength $clock_slews] pin],\
            limit $clock_limit, $result"
    }

    # Load of each output as the capacitance check takes it: the pins of the loads, the ports' own loads
    # and the wire from the SPEF.
    set step "output load"
    set scene [sta::cmd_scene]
    set worst_load [dict create]
    set over {}
    set loads [dict create]
    foreach entry $outputs {
        lassign $entry pin group tile limit
        set net [get_nets -of_objects $pin]
        set load [ff [$net capacitance $scene max]]
        set parts "[ff [$net pin_capacitance $scene max]] fF of pins, [ff [$net wire_capacitance $scene max]] fF of wire"
        dict set loads [get_full_name $pin] [list $load $parts]
        set judged_over [expr {$limit ne "" && $load > $limit}]
        foreach key [list [list $group [get_full_name $tile]] [list $group all]] {
            if {![dict exists $worst_load $key] || $load > [lindex [dict get $worst_load $key] 0]} {
                dict set worst_load $key [list $load [get_full_name $pin] $parts $limit]
            }
            dict incr counts $key
            dict lappend key_limits $key $limit
            if {$judged_over || $limit eq ""} {
                dict incr failing $key
            }
        }
        if {$judged_over} {
            lappend over [list $load [get_full_name $pin] $parts $limit]
        }
    }

    put "\noutput load, pins of the loads and wire, by group and tile"
    foreach group {hv_out_* key_* blk_* scan_out} {
        foreach tile [concat [lmap tile $tiles {get_full_name $tile}] all] {
            set key [list $group $tile]
            if {![dict exists $worst_load $key]} {
                continue
            }
            lassign [dict get $worst_load $key] load pin parts
            set count [dict get $counts $key]
            set result [expr {[dict exists $failing $key] ? "FAIL" : "PASS"}]
            set label [expr {$tile eq "all" ? "group output $group:" : "load $group $tile:"}]
            put "$label worst $load fF at $pin ($parts) of [count $count pin],\
                limit [limit_text [dict get $key_limits $key] fF], $result"
        }
    }
    foreach entry [lsort -real -decreasing -index 0 $over] {
        lassign $entry load pin parts limit
        fail "output load $load fF at $pin is over the limit of [format %g $limit] fF ($parts)"
    }
    set load_over [llength $over]

    # the last tile's chain outputs run to the strip's own flops
    set last [get_full_name [lindex $tiles end]]
    put "\nscan_out pins of $last, the last tile of the row"
    foreach pin [lsort -dictionary [dict keys $loads]] {
        if {[string first $last/scan_out $pin] == 0} {
            lassign [dict get $loads $pin] load parts
            put "scan_out $pin: $load fF ($parts)"
        }
    }

    # The sign-off modes hold scan_en by case analysis. Each mode's SDC is read again into this session
    # after every figure above is taken, and its case analysis is lifted before the next mode is read.
    set step "sign-off modes"
    rename set_case_analysis sdc_set_case_analysis
    proc set_case_analysis {value objects} {
        lappend ::held $objects
        sdc_set_case_analysis $value $objects
    }
    foreach command {set_logic_zero set_logic_one set_logic_dc} {
        rename $command sdc_$command
        proc $command {args} "error \"$command cannot be lifted between the modes\""
    }
    set tile_pins [concat [lmap entry $inputs {lindex $entry 0}] [lmap entry $clocks {lindex $entry 0}] \
        [lmap entry $outputs {lindex $entry 0}]]
    put "\ntile pins held constant by case analysis in the sign-off modes"
    set constant [dict create func {} shift {}]
    foreach mode {func shift} {
        set ::held {}
        set ::env(SIGNOFF_MODE) $mode
        read_sdc $::env(TILE_PINS_SDC)
        set_propagated_clock [all_clocks]
        foreach pin $tile_pins {
            set value [sta::pin_sim_logic_value $pin]
            if {$value in {0 1}} {
                set rise [get_property $pin slew_max_rise]
                set fall [get_property $pin slew_max_fall]
                set slew ""
                if {[string is double -strict $rise] && [string is double -strict $fall] && ($rise > 0 || $fall > 0)} {
                    set slew [ps [expr {max($rise, $fall)}]]
                }
                dict lappend constant $mode [list [get_full_name $pin] $value $slew]
            }
        }
        put "mode $mode: the SDC sets case analysis on [count [llength [concat {*}$::held]] object]"
        foreach objects $::held {
            unset_case_analysis $objects
        }
    }
    unset ::env(SIGNOFF_MODE)

    set pins {}
    set notes {}
    foreach mode {func shift} {
        set given {}
        foreach entry [dict get $constant $mode] {
            lassign $entry pin value slew
            dict set pins $pin 1
            if {$slew eq ""} {
                put "constant $mode $pin at $value, no slew under this case analysis"
            } else {
                put "constant $mode $pin at $value, slew under this case analysis $slew ps"
                lappend given [list $slew $pin]
            }
        }
        set held [llength [dict get $constant $mode]]
        if {!$held} {
            lappend notes "note: mode $mode holds no tile pin constant"
            continue
        }
        set note "note: under the case analysis of mode $mode the timer gives [llength $given] of the\
            [count $held {tile pin}] held constant a slew"
        if {[llength $given]} {
            lassign [lindex [lsort -real -decreasing -index 0 $given] 0] slew pin
            append note ", worst $slew ps at $pin"
        }
        lappend notes $note
    }
    set held_count [dict size $pins]
    if {$held_count} {
        lappend notes "note: this check judges the [count $held_count {tile pin}] held constant in func or shift\
            at the slews above, timed with the flow constraints and scan_en free"
    }
    foreach note $notes {
        put $note
    }

    set step "summary"
    set figures {}
    foreach {kind worst over unit} [list "input slew" $worst_slew $slew_over ps "output load" $worst_load $load_over fF] {
        set top {}
        dict for {key entry} $worst {
            if {[lindex $key 1] eq "all" && ($top eq "" || [lindex $entry 0] > [lindex $top 0])} {
                set top $entry
            }
        }
        if {$top eq ""} {
            lappend figures "$kind: no pin timed"
            continue
        }
        set limit [lindex $top end]
        set limit [expr {$limit eq "" ? "no limit" : "limit [format %g $limit] $unit"}]
        lappend figures "$kind worst [lindex $top 0] $unit at [lindex $top [expr {$unit eq "ps" ? 2 : 1}]] ($limit),\
            [count $over pin] over the limit"
    }
    set unlimited 0
    dict for {name limit} $limits {
        if {$limit eq "" && [group_of $name] ne "clk"} {
            incr unlimited
        }
    }
    if {$unlimited} {
        lappend figures "[count $unlimited {pin name}] without a limit in the Liberty"
    }
    if {[llength $clock_slews]} {
        set slews [lsort -real [lmap entry $clock_slews {lindex $entry 0}]]
        set judged [expr {$clock_limit eq "none" ? "not judged" : "limit $clock_limit, [count $clock_over pin] over"}]
        lappend figures "clk slew [lindex $slews 0] to [lindex $slews end] ps, $judged"
    }
    lappend figures "[count $held_count {tile pin}] held constant in func or shift"
    put "summary $corner: [join $figures {, }]"
} message]

if {$status} {
    fail "session stopped at $step: $message"
}
finish
