source [file dirname [info script]]/ir_common.tcl

read_db $::env(IR_TILE_ODB)
set_grid_resistance
set block [ord::get_db_block]
set volts [dict create VDD $::env(IR_SUPPLY_VOLTS) VSS 0.0]
set scale $::env(IR_SCALE)

# feed points, where the fabric's M7 straps cross the tile's M6 straps
set feeds [dict create VDD {} VSS {}]
set stream [open $::env(IR_TILE_SOURCES) r]
set net_name ""
while {[gets $stream line] >= 0} {
    if {[regexp {^sources\.(VDD|VSS) = \[$} $line -> name]} {
        set net_name $name
    } elseif {[regexp {^\s*\["M6", ([0-9.]+), ([0-9.]+)\],?$} $line -> x y]} {
        if {$net_name eq ""} {
            error "$::env(IR_TILE_SOURCES): feed point outside a source list: $line"
        }
        dict lappend feeds $net_name [list $x $y]
    } elseif {[regexp {^\]$} $line]} {
        set net_name ""
    } elseif {![regexp {^(#.*|\[power\]|\s*)$} $line]} {
        error "$::env(IR_TILE_SOURCES): unread line '$line'"
    }
}
close $stream

# each feed point is a source the size of the M7 strap's width
set feed_size 0.544
dict for {net_name points} $feeds {
    if {![llength $points]} {
        error "$::env(IR_TILE_SOURCES): no feed point of $net_name"
    }
    set source_file [open $::env(IR_WORK)/tile_$net_name.vsrc w]
    foreach point $points {
        puts $source_file [format "%.3f, %.3f, %.3f, %.3f" {*}$point $feed_size [dict get $volts $net_name]]
    }
    close $source_file
}

lassign [set_cell_powers $::env(IR_TILE_POWER) $scale] count total
utl::info FLW 931 [format "tile: %d cells, %.3f mW at %.2f times the workload" $count [expr {$total * 1e3}] $scale]
set_pdnsim_net_voltage -net VDD -voltage [dict get $volts VDD]
set_pdnsim_net_voltage -net VSS -voltage 0.0

set result [open $::env(IR_TILE_RESULT) w]
puts $result [format "power %.6f" $total]
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc $::env(IR_WORK)/tile_$net_name.vsrc \
        -voltage_file $::env(IR_WORK)/tile_$net_name.voltage.csv
    lassign [worst_drop $::env(IR_WORK)/tile_$net_name.voltage.csv [dict get $volts $net_name]] drop x y inst
    puts $result [format "tile %s %.3f %s %s %s" $net_name [expr {$drop * 1e3}] $x $y $inst]
    # map of the tile's own drop on the cells' M1 rails, fed at the feed points
    if {$::env(IR_MAPS) ne ""} {
        save_drop_map $net_name M1 $::env(IR_MAPS)/tile_ir_$net_name.png
    }
}
close $result

# The fabric draws the tile's current at the feed points. Each cell's current is taken through the
# nearest feed point of each net, which is where the tile's own grid carries most of it.
set shares [open $::env(IR_TILE_SHARES) w]
set stream [open $::env(IR_TILE_POWER) r]
set share [dict create]
while {[gets $stream line] >= 0} {
    regexp {^(\S+) (\S+)$} $line -> name watts
    set box [[$block findInst $name] getBBox]
    set cx [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cy [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach net_name {VDD VSS} {
        set best ""
        set best_distance 1e30
        foreach point [dict get $feeds $net_name] {
            lassign $point x y
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $point
            }
        }
        dict set share $net_name $best [expr {[dict exists $share $net_name $best] ? \
            [dict get $share $net_name $best] + $watts : $watts}]
    }
}
close $stream
dict for {net_name points} $share {
    dict for {point watts} $points {
        puts $shares [format "%s %.3f %.3f %.9f" $net_name {*}$point $watts]
    }
}
close $shares
