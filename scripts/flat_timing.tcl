set start [clock seconds]
set script_dir [file dirname [info script]]
source $script_dir/parasitic_annotation.tcl
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set reports(timing) $::env(FLAT_TIMING_REPORT)
set reports(clock) $::env(FLAT_CLOCK_REPORT)
set failures(timing) 0
set failures(clock) 0

proc put {names line} {
    foreach name $names {
        set out [open $::reports($name) a]
        puts $out $line
        close $out
    }
}

proc fail {names message} {
    put $names "FAIL $message"
    foreach name $names {
        incr ::failures($name)
    }
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

proc finish {} {
    put {timing clock} "session of [expr {[clock seconds] - $::start}] s"
    foreach name {timing clock} {
        put $name "verdict [expr {$::failures($name) ? "FAIL" : "PASS"}]"
    }
    exit [expr {$::failures(timing) + $::failures(clock) > 0}]
}

foreach name {timing clock} {
    close [open $reports($name) w]
}
put timing "flat timing of hvr_fabric, mode $mode, corner $corner"
put clock "clock insertion and skew of hvr_fabric from the clk port, mode $mode, corner $corner"

# inputs
set inputs [dict create \
    "top netlist" $::env(FLAT_TOP_NETLIST) \
    "top SPEF" $::env(FLAT_TOP_SPEF) \
    "tile netlist" $::env(FLAT_TILE_NETLIST) \
    "tile SPEF" $::env(FLAT_TILE_SPEF) \
    "SDC" $::env(FLAT_SDC)]
dict for {what file} $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        fail {timing clock} "$what $file does not exist or is empty"
    } else {
        put {timing clock} "$what $file"
    }
}
if {$::env(FLAT_TOP_ESTIMATED)} {
    put {timing clock} "note: the top's parasitics are estimated from its placement, for development only"
}
if {$failures(timing)} {
    finish
}

set step ""
set status [catch {
    # the corner's cells alone, in the three flavours that the levels may use
    set step "reading the cells"
    set library_dir $::env(FLAT_LIBRARY_DIR)
    set corner_tag [dict get {slow SS fast FF} $corner]
    foreach flavour {LVT RVT SLVT} {
        foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz \
                SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty $library_dir/asap7sc7p5t_[format $part $flavour $corner_tag]
        }
    }

    set step "linking the netlists"
    read_verilog $::env(FLAT_TILE_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design hvr_fabric
    set tiles [get_cells -filter "ref_name == hvr_tile" *]
    set cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
    put {timing clock} "[llength $tiles] tiles, $cells cells"
    if {[llength $tiles] != 8} {
        error "[llength $tiles] instances of hvr_tile, 8 expected"
    }

    # The top's SPEF goes first and is read once. Read again after the tiles', it leaves every net that
    # crosses into a tile without the tile's part of the wire.
    set step "reading the parasitics"
    read_spef $::env(FLAT_TOP_SPEF)
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
    }

    # OpenSTA passes no rising edge through an ASAP7 clock gate whose test enable is held at 1 (the gate's
    # conditional falling arc then replaces its default arc), so nearly every flop would go unclocked in
    # shift, and the SDC would pick its ports' reference registers among the few left. The constant goes on
    # the flops' scan enables before the SDC is read, in place of the SDC's own on scan_en, and the gates'
    # test enables stay free.
    set step "reading the constraints"
    if {$mode eq "shift"} {
        set scan_enables [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == SE"]
        set_case_analysis 1 $scan_enables
        put {timing clock} "scan_en held at 1 on [llength $scan_enables] flops, clock gates' test enables free"
        rename set_case_analysis sdc_set_case_analysis
        proc set_case_analysis {value objects} {
            if {$objects ne [get_ports scan_en]} {
                sdc_set_case_analysis $value $objects
            }
        }
    }
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)
    set_propagated_clock [all_clocks]
    if {$mode eq "shift"} {
        rename set_case_analysis {}
        rename sdc_set_case_analysis set_case_analysis
    }

    set step "checking the annotation"
    lassign [parasitic_annotation] unannotated partial unparsed
    foreach line $unparsed {
        fail {timing clock} "unparsed line of the annotation report: $line"
    }
    put timing "loaded nets without parasitics: [llength $unannotated], partly annotated: $partial"
    if {[llength $unannotated] || $partial} {
        fail {timing clock} "[llength $unannotated] loaded nets have no parasitics and $partial have some,\
            first [lrange $unannotated 0 4]"
    }

    set step "checking the clocks"
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin arrival_max_rise] eq "-INF"} {
            lappend unclocked [get_full_name $pin]
        }
    }
    put timing "registers without a clock arrival: [llength $unclocked]"
    if {[llength $unclocked]} {
        fail {timing clock} "[llength $unclocked] registers have no clock arrival, first [lrange $unclocked 0 4]"
    }

    set step "setup and hold"
    set figures {}
    set misses {}
    foreach {check side} {setup max hold min} {
        set worst [sta::worst_slack_cmd $side]
        if {$worst >= 1e30} {
            lappend figures "$check not timed"
            lappend misses "$check $mode $corner: no path is timed"
            continue
        }
        set total [sta::total_negative_slack_cmd $side]
        set count [sta::endpoint_violation_count $side]
        lappend figures "$check WNS [ps $worst] ps TNS [ps $total] ps ($count endpoints)"
        if {$worst < 0} {
            lappend misses "$check $mode $corner: WNS [ps $worst] ps, TNS [ps $total] ps, $count endpoints"
        }
    }
    put timing "summary $mode $corner: [join $figures {, }]"
    foreach miss $misses {
        fail timing $miss
    }

    set step "worst paths"
    foreach {title side} {"worst setup path of each group" max "worst hold path of each group" min} {
        put timing "\n$title"
        report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 1 >>$reports(timing)
        put timing "\n[string map {path endpoints} $title]"
        report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
            >>$reports(timing)
    }

    set step "clock insertion"
    source $script_dir/clock_insertion.tcl
} message]

if {$status} {
    fail {timing clock} "session stopped at $step: $message"
}
finish
