read_db $::env(IR_FABRIC_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# the eight tiles, west to east
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hvr_tile"} {
        lappend tiles [list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] $inst]
    }
}
set tiles [lsort -real -index 0 $tiles]
if {[llength $tiles] != 8} {
    error "[llength $tiles] instances of hvr_tile, 8 expected"
}

# The tile is taken off the grid and its current is drawn at its feed points instead. As a block with
# supply pins it would be one node joined to every pin at a milliohm, a short across the tile that the
# tile's own grid does not provide. Each feed point becomes a small cell whose supply pin covers the
# crossing of the M7 strap over the M6 strap, with the share of the tile's power that the tile's own
# analysis assigns to that point.
set width [ord::microns_to_dbu 0.544]
set height [ord::microns_to_dbu 0.288]
set feed_lib [odb::dbLib_create $db ir_feed [$db getTech] /]
set feed_master [odb::dbMaster_create $feed_lib ir_feed]
$feed_master setWidth $width
$feed_master setHeight $height
$feed_master setType CORE
set m6 [[$db getTech] findLayer M6]
foreach {net_name kind} {VDD POWER VSS GROUND} {
    set mterm [odb::dbMTerm_create $feed_master $net_name INOUT $kind]
    odb::dbBox_create [odb::dbMPin_create $mterm] $m6 0 0 $width $height
}
$feed_master setFrozen

set shares {}
set stream [open $::env(IR_TILE_SHARES) r]
while {[gets $stream line] >= 0} {
    if {[llength $line] != 4 || [lindex $line 0] ni {VDD VSS}} {
        error "$::env(IR_TILE_SHARES): unread line '$line'"
    }
    lappend shares $line
}
close $stream
if {![llength $shares]} {
    error "$::env(IR_TILE_SHARES): no feed point"
}

set tile_watts 0.0
foreach share $shares {
    if {[lindex $share 0] eq "VDD"} {
        set tile_watts [expr {$tile_watts + [lindex $share 3]}]
    }
}

set power [open $::env(IR_FEEDS_POWER) w]
set index 0
foreach entry $tiles {
    set tile [lindex $entry 1]
    if {[$tile getOrient] ne "R0"} {
        error "[$tile getName] is [$tile getOrient]; the feed points are written for R0"
    }
    foreach iterm [$tile getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            $iterm disconnect
        }
    }
    lassign [$tile getLocation] tile_x tile_y
    set count 0
    foreach share $shares {
        lassign $share net_name x y watts
        set sink [odb::dbInst_create $block $feed_master ir_feed_${index}_${net_name}_$count]
        $sink setLocation [expr {$tile_x + [ord::microns_to_dbu $x] - $width / 2}] \
            [expr {$tile_y + [ord::microns_to_dbu $y] - $height / 2}]
        $sink setPlacementStatus FIRM
        [$sink findITerm $net_name] connect [$block findNet $net_name]
        puts $power [format "%s %.9e" [$sink getName] $watts]
        incr count
    }
    incr index
}
close $power
utl::info FLW 932 [format "8 tiles of %.3f mW each at the workload, drawn at %d feed points each" \
    [expr {$tile_watts * 1e3}] [llength $shares]]

# The timer learns of no cell master made after the database is read, and PDNSim asks it about every
# instance, so the analysis reads this database in an OpenROAD run of its own.
write_db $::env(IR_FEEDS_ODB)
