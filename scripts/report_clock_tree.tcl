source [file join [file dirname [info script]] parasitic_annotation.tcl]
set start [clock seconds]
set mode $::env(SIGNOFF_MODE)
set corner $::env(REPORTS_CORNER)
set report $::env(REPORTS_CLOCK_REPORT)
set failures 0

proc put {line} {
    set out [open $::report a]
    puts $out $line
    close $out
}

proc fail {message} {
    put "FAIL $message"
    incr ::failures
}

proc finish {} {
    put "session of [expr {[clock seconds] - $::start}] s"
    put "verdict [expr {$::failures ? "FAIL" : "DONE"}]"
    exit [expr {$::failures > 0}]
}

close [open $report w]
put "clock trunk and hclk tree of hvr_fabric, mode $mode, corner $corner"

# inputs
set inputs [dict create \
    "top netlist" $::env(REPORTS_TOP_NETLIST) \
    "top SPEF" $::env(REPORTS_TOP_SPEF) \
    "tile Liberty" $::env(REPORTS_TILE_LIBERTY) \
    "SDC" $::env(REPORTS_SDC)]
dict for {what file} $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "$what $file does not exist or is empty"
    } else {
        put "$what $file"
    }
}
if {$failures} {
    finish
}

set step ""
set status [catch {
    # the corner's cells alone, in the three flavours that the levels may use
    set step "reading the cells"
    set library_dir $::env(REPORTS_LIBRARY_DIR)
    set corner_tag [dict get {slow SS fast FF typical TT} $corner]
    foreach flavour {LVT RVT SLVT} {
        foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz \
                SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty $library_dir/asap7sc7p5t_[format $part $flavour $corner_tag]
        }
    }
    read_liberty $::env(REPORTS_TILE_LIBERTY)

    set step "linking the netlist"
    read_verilog $::env(REPORTS_TOP_NETLIST)
    link_design hvr_fabric
    set tiles [get_cells -filter "ref_name == hvr_tile" *]
    if {[llength $tiles] != 8} {
        error "[llength $tiles] instances of hvr_tile, 8 expected"
    }

    set step "reading the parasitics"
    read_spef $::env(REPORTS_TOP_SPEF)

    set step "reading the constraints"
    set ::clock_tree_built 1
    read_sdc $::env(REPORTS_SDC)
    set_propagated_clock [all_clocks]

    # As in the flat timing: OpenSTA passes no rising edge through an ASAP7 clock gate whose test enable is
    # held at 1, so in shift the constant goes on the flops' scan enables and the gates' test enables stay free.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        set scan_enables [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == SE"]
        set_case_analysis 1 $scan_enables
        put "scan_en held at 1 on [llength $scan_enables] flops, clock gates' test enables free"
    }

    set step "checking the annotation"
    lassign [parasitic_annotation] unannotated partial unparsed
    foreach line $unparsed {
        fail "unparsed line of the annotation report: $line"
    }
    put "loaded nets without parasitics: [llength $unannotated], partly annotated: $partial"
    if {[llength $unannotated] || $partial} {
        fail "[llength $unannotated] loaded nets have no parasitics and $partial have some,\
            first [lrange $unannotated 0 4]"
    }

    # Arrivals are late arrivals of the rising edge with the SDC's derates, counted from the edge at the
    # input of the port's driving cell, as in the flat clock report.
    set step "trunk arrival at the tile pins"
    set source [get_property [sta::find_pin clk] arrival_max_rise]
    if {![string is double -strict $source]} {
        error "the clk port has no arrival ($source)"
    }
    set arrivals {}
    foreach tile $tiles {
        set pin [get_pins [get_full_name $tile]/clk]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "the clock pin of [get_full_name $tile] has no arrival"
        }
        lappend arrivals [list [expr {$late - $source}] [get_full_name $tile] [expr {$early - $source}]]
    }
    foreach arrival [lsort -index 1 -dictionary $arrivals] {
        lassign $arrival late name early
        put [format "tile pin %s/clk: arrival %.1f ps late, %.1f ps early" $name $late $early]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0 0]
    set latest [lindex $arrivals end 0]
    put [format "summary tile pins %s %s: 8 pins, arrival %.1f to %.1f ps, spread %.1f ps" \
        $mode $corner $earliest $latest [expr {$latest - $earliest}]]

    set step "hclk tree"
    set source [get_property [sta::find_pin hclk] arrival_max_rise]
    if {![string is double -strict $source]} {
        error "the hclk port has no arrival ($source)"
    }
    set flops {}
    set unclocked {}
    foreach pin [all_registers -edge_triggered -clock hclk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        lappend flops [list [expr {$arrival - $source}] [get_full_name $pin]]
    }
    if {[llength $unclocked]} {
        fail "[llength $unclocked] flops on hclk have no clock arrival, first [lrange $unclocked 0 4]"
    }
    if {![llength $flops]} {
        error "no flop on hclk"
    }
    set flops [lsort -real -index 0 $flops]
    set earliest [lindex $flops 0 0]
    set latest [lindex $flops end 0]
    put [format "summary hclk %s %s: %d flops, insertion %.1f to %.1f ps, skew %.1f ps" \
        $mode $corner [llength $flops] $earliest $latest [expr {$latest - $earliest}]]
    put "\nearliest hclk flops"
    foreach flop [lrange $flops 0 4] {
        put [format "%7.1f ps %s" {*}$flop]
    }
    put "\nlatest hclk flops"
    foreach flop [lreverse [lrange $flops end-4 end]] {
        put [format "%7.1f ps %s" {*}$flop]
    }
} message]

if {$status} {
    fail "session stopped at $step: $message"
}
finish
