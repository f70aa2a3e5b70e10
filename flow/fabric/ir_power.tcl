# Typical corner, at which the drop is judged. A hardened block gets no timing view here: its outputs
# are then where the timer starts to spread activity, with the activity that the trace gives them. With
# the view's clock arcs they would start nothing, and the cells that they drive would keep no activity.
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach part {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz \
            SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
        read_liberty $library_dir/asap7sc7p5t_[format $part $flavour]
    }
}
read_db $::env(IR_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

create_clock -name clk -period 833.3 [get_ports clk]
if {[llength [get_ports -quiet hclk]]} {
    create_clock -name hclk -period 3333 [get_ports hclk]
}
set_case_analysis 0 [get_ports scan_en]

# activity of the peak workload's window
read_vcd -scope $::env(IR_VCD_SCOPE) $::env(IR_VCD)

set blocks {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend blocks [$master getName]
        }
    }
}

# Every signal pin of a standard cell must take its activity from the trace, or from the clock where it
# is on a clock's ungated net. A pin that the trace misses would get no activity at all without a word,
# so the count is made here and judged.
set counts [dict create vcd 0 clock 0]
set missed {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] in $blocks} {
        continue
    }
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output}} {
            continue
        }
        set origin [lindex [get_property $pin activity] 2]
        if {$origin in {vcd clock}} {
            dict incr counts $origin
        } else {
            lappend missed "[get_full_name $pin] ($origin)"
        }
    }
}
puts [format "activity on %d cell pins from the trace and %d from the clock, %d without" \
    [dict get $counts vcd] [dict get $counts clock] [llength $missed]]
if {[dict get $counts vcd] == 0 || [llength $missed] > 0} {
    foreach pin [lrange $missed 0 9] {
        puts "FAIL no activity in the trace for $pin"
    }
    error "[llength $missed] cell pins have no activity in $::env(IR_VCD)"
}

report_power

# each cell's power under its name in the database, for PDNSim in a run without cell timing views
set out [open $::env(IR_POWER_OUT) w]
set total 0.0
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] in $blocks} {
        continue
    }
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {$watts <= 0.0} {
        continue
    }
    set total [expr {$total + $watts}]
    puts $out "[string map {\[ \\[ \] \\]} [get_full_name $inst]] $watts"
}
close $out
puts [format "total power %.3f mW" [expr {$total * 1e3}]]
