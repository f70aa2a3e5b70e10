# the slow corner's cells, which also set the units that the estimate needs
foreach flavour {LVT RVT SLVT} {
    foreach part {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz \
            SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $::env(FLAT_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_[format $part $flavour]
    }
}
read_db $::env(FLAT_TOP_ODB)
set estimate $::env(FLAT_ESTIMATE)

# netlist without taps, fill and decaps
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $estimate/hvr_fabric.v

# wires from placement, with the platform's layer resistance and capacitance, clock wires on M5 and M6 as
# the fabric's flow estimates them
source $::env(FLAT_PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
estimate_parasitics -placement -spef_file $estimate/hvr_fabric_placement.spef
