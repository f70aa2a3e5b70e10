set mode $::env(VIEWS_MODE)
set design $::env(VIEWS_DESIGN)
set out $::env(VIEWS_SDC_OUT)

# inputs
set inputs [list netlist $::env(VIEWS_NETLIST) SPEF $::env(VIEWS_SPEF) SDC $::env(VIEWS_SDC)]
foreach liberty $::env(VIEWS_EXTRA_LIBERTY) {
    lappend inputs Liberty $liberty
}
set missing 0
foreach {what file} $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "FAIL $design $mode: $what $file does not exist or is empty"
        incr missing
    }
}
if {$missing} {
    exit 1
}

# the slow corner's cells, in the three flavours that the levels may use
set library_dir $::env(VIEWS_LIBRARY_DIR)
foreach flavour {LVT RVT SLVT} {
    foreach part {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz \
            SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $library_dir/asap7sc7p5t_[format $part $flavour]
    }
}
foreach liberty $::env(VIEWS_EXTRA_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(VIEWS_NETLIST)
link_design $design
read_spef $::env(VIEWS_SPEF)

# The SDC picks its reference registers from the propagated tree, so it is read after the parasitics and
# with the tree marked as built.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

proc reference_pins {} {
    set pins {}
    foreach clock [all_clocks] {
        set words [at_mean_arrival [get_property $clock name]]
        if {[llength $words] == 4} {
            dict set pins [get_property $clock name] [get_full_name [lindex $words 3]]
        }
    }
    return $pins
}

write_sdc -no_timestamp -digits 4 $out.body
set body [open $out.body]
set text [read $body]
close $body
file delete $out.body

# With scan_en held at 1 the kit's clock gates pass no rising edge in OpenSTA, so only the ungated flops
# have a clock arrival, and the SDC takes its reference register from their mean. The clock tree is that
# of func, so the reference is chosen again with the constant on the flops' scan enables, every flop
# clocked, and put in place of the first.
set reference_note "reference registers of the port budgets chosen on the netlist and SPEF above, slow corner"
if {$mode eq "shift"} {
    set first [reference_pins]
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == SE"]
    set chosen [reference_pins]
    dict for {clock pin} $first {
        set old "-reference_pin \[get_pins {$pin}\]"
        set new "-reference_pin \[get_pins {[dict get $chosen $clock]}\]"
        if {[string first $old $text] < 0} {
            puts "FAIL $design $mode: the written SDC has no reference pin $pin for $clock"
            exit 1
        }
        set text [string map [list $old $new] $text]
    }
    append reference_note ", with every flop clocked"
}

set sdc [open $out.new w]
puts $sdc "# $design, mode $mode, from $::env(VIEWS_SDC) read with SIGNOFF_MODE=$mode"
puts $sdc "# netlist $::env(VIEWS_NETLIST), SPEF $::env(VIEWS_SPEF)"
puts $sdc "# $reference_note"
if {$mode eq "shift"} {
    puts $sdc "# with the kit's stock clock-gate Liberty, hold 1 on the flops' SE pins rather than on scan_en to clock them"
}
puts $sdc "# times in ps, capacitances in fF"
puts -nonewline $sdc $text
close $sdc
file rename -force $out.new $out
puts "$design $mode: [file size $out] bytes in $out"
