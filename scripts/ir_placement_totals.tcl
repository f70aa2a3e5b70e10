#!/usr/bin/env tclsh

# tclsh ir_placement_totals.tcl TILE_RESULT FABRIC_RESULT SUPPLY_VOLTS LIMIT_PCT SCALE
if {$argc != 5} {
    puts "usage: ir_placement_totals.tcl TILE_RESULT FABRIC_RESULT SUPPLY_VOLTS LIMIT_PCT SCALE"
    exit 2
}
lassign $argv tile_file fabric_file supply limit scale

set failures {}
set tile [dict create]
set fabric [dict create]

proc read_result {path places} {
    upvar failures failures
    set found [dict create]
    if {![file readable $path]} {
        lappend failures "no result file $path"
        return $found
    }
    set stream [open $path r]
    while {[gets $stream line] >= 0} {
        if {[regexp {^power [0-9.eE+-]+$} $line]} {
            continue
        }
        if {![regexp {^(\S+) (VDD|VSS) ([0-9]+\.[0-9]+) (\S+) (\S+) (\S+)$} $line -> place net_name millivolts x y inst]
                || $place ni $places} {
            lappend failures "$path: unread line '$line'"
            continue
        }
        dict set found $place $net_name [list $millivolts $x $y $inst]
    }
    close $stream
    return $found
}

set placements {}
for {set index 0} {$index < 8} {incr index} {
    lappend placements tile$index
}
set tile [read_result $tile_file {tile}]
set fabric [read_result $fabric_file [concat $placements top]]

set limit_mv [expr {$supply * 1e3 * $limit / 100.0}]
puts [format "static drop at %.2f times the peak workload, limit %.2f%% of %.2f V (%.2f mV)" $scale $limit $supply $limit_mv]
puts [format "%-9s %-4s %10s %10s %10s %8s" placement rail "top (mV)" "tile (mV)" "total (mV)" "%"]
foreach place [concat $placements top] {
    foreach net_name {VDD VSS} {
        if {![dict exists $fabric $place $net_name]} {
            lappend failures "$place $net_name: no drop of the top"
            continue
        }
        set top_mv [lindex [dict get $fabric $place $net_name] 0]
        set tile_mv 0.0
        if {$place ne "top"} {
            if {![dict exists $tile tile $net_name]} {
                lappend failures "$place $net_name: no drop of the tile"
                continue
            }
            set tile_mv [lindex [dict get $tile tile $net_name] 0]
        }
        set total [expr {$top_mv + $tile_mv}]
        set percent [expr {100.0 * $total / ($supply * 1e3)}]
        puts [format "%-9s %-4s %10.2f %10.2f %10.2f %8.2f" $place $net_name $top_mv $tile_mv $total $percent]
        if {$total > $limit_mv} {
            lappend failures [format "%s %s: %.2f mV, %.2f%% of the supply, above %.2f%%" $place $net_name $total \
                $percent $limit]
        }
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "ir_placement: FAIL, [llength $failures] failures"
    exit 1
}
puts "ir_placement: PASS"
