# Procedures shared by the sta sessions of the tile pin checks (scripts/tile_pins.tcl and
# scripts/tile_retime.tcl): report lines, failures, and the kit's cells of one corner. The caller sets
# ::report (the report file) and ::failures (0) before it uses them.

proc put {line} {
    set out [open $::report a]
    puts $out $line
    close $out
}

proc fail {message} {
    put "FAIL $message"
    incr ::failures
}

# the corner's cells alone, in the three flavours that the levels may use
proc read_corner_cells {library_dir corner} {
    set corner_tag [dict get {slow SS fast FF} $corner]
    foreach flavour {LVT RVT SLVT} {
        foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz \
                SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty $library_dir/asap7sc7p5t_[format $part $flavour $corner_tag]
        }
    }
}
