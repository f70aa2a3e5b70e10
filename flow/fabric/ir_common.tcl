# PDNSim takes the power of a cell from the timer when the cell has a Liberty view, and adds any power
# given with set_pdnsim_inst_power to it. The drop analyses therefore read no cell's view, only this
# library of units, which set_layer_rc needs to read the platform's kilo-ohms.
set units_lib $::env(IR_WORK)/units.lib
set stream [open $units_lib w]
puts $stream {library (ir_units) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,ff);
  nom_voltage : 0.7;
  nom_temperature : 25.0;
  nom_process : 1.0;
}}
close $stream
read_liberty $units_lib

# The platform's wire and via resistances, once the database is read. The platform gives M8 and M9 none
# (PSM-0021), so they take the 0.4 ohm per square that sign-off uses for both.
proc set_grid_resistance {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_layer_rc -layer M8 -resistance 0.01
    set_layer_rc -layer M9 -resistance 0.01
}

# each cell's power from the workload, times the margin
proc set_cell_powers {power_file scale} {
    set block [ord::get_db_block]
    set stream [open $power_file r]
    set count 0
    set total 0.0
    while {[gets $stream line] >= 0} {
        # names keep their backslashes, so the line is not read as a list
        if {![regexp {^(\S+) (\S+)$} $line -> name watts] || ![string is double -strict $watts]} {
            error "$power_file: unread line '$line'"
        }
        if {[$block findInst $name] eq "NULL"} {
            error "$power_file: no instance $name in the database"
        }
        set_pdnsim_inst_power -inst $name -power [expr {$scale * $watts}]
        set total [expr {$total + $scale * $watts}]
        incr count
    }
    close $stream
    if {$count == 0 || $total <= 0.0} {
        error "$power_file: no cell power"
    }
    return [list $count $total]
}

# worst drop over the cells' supply pins in a voltage file of PDNSim, as {volts x y instance}
proc worst_drop {voltage_file net_volts {pattern *} {exclude {}}} {
    set stream [open $voltage_file r]
    gets $stream header
    set worst {-1.0 0 0 none}
    while {[gets $stream line] >= 0} {
        set fields [split $line ","]
        if {[llength $fields] != 6} {
            error "$voltage_file: unread line '$line'"
        }
        lassign $fields inst term layer x y volts
        if {![string match $pattern $inst] || ($exclude ne "" && [string match $exclude $inst])} {
            continue
        }
        set drop [expr {abs($net_volts - $volts)}]
        if {$drop > [lindex $worst 0]} {
            set worst [list $drop $x $y $inst]
        }
    }
    close $stream
    if {[lindex $worst 0] < 0} {
        error "$voltage_file: no supply pin matches $pattern"
    }
    return $worst
}

# A picture of the last analysis's drop on one layer over the whole die. Each mark {x0 y0 x1 y1 text} is
# outlined with rulers, which print its width and height, and labelled; the picture must be written.
proc save_drop_map {net_name layer path {marks {}}} {
    set die [[ord::get_db_block] getDieArea]
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Rulers" visible true
    gui::clear_rulers
    gui::clear_labels
    set count 0
    foreach mark $marks {
        lassign $mark x0 y0 x1 y1 text
        gui::add_ruler $x0 $y0 $x1 $y0 "" mark_s_$count 0
        gui::add_ruler $x0 $y1 $x1 $y1 "" mark_n_$count 0
        gui::add_ruler $x0 $y0 $x0 $y1 "" mark_w_$count 0
        gui::add_ruler $x1 $y0 $x1 $y1 "" mark_e_$count 0
        gui::add_label [expr {($x0 + $x1) / 2.0}] [expr {$y1 - 0.13 * ($y1 - $y0)}] $text center white 14 \
            mark_label_$count
        incr count
    }
    gui::set_heatmap IRDrop Net $net_name
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop ShowLegend 1
    gui::set_display_controls "Heat Maps/IR Drop" visible true
    file delete $path
    save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 3200 $path
    if {![file exists $path]} {
        error "no map of $net_name written to $path"
    }
}
