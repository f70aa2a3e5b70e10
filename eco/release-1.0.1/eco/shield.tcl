# Release 1.0.1 ECO, third stage, on the second stage's database (eco/margin.tcl): grounded shields beside the
# clock trunk's wires where the ECO took release 1.0's neighbouring wires away.
#
# On the second stage's database the extractor counts 15.7 fF on clock_trunk_repeater_0_output where release
# 1.0 had 13.8 fF: the released scan_in wires beside its M6 run are gone, and the extractor counts more to
# ground than the coupling that they took. The trunk's west half was clocked up to 2.6 ps later, and the
# ECO's sign-off (eco-signoff-3) failed its clock skew and port skew goals by 1.7 and 1.0 ps. The clock tree
# may not change, so the released neighbours come back as VSS wires on the same tracks, joined to the grid
# at the VSS stripes that cross them (eco/shield_tracks.py chooses them; ECO_SHIELDS lists them). No cell
# and no signal net changes here.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set supply [$block findNet VSS]
if {$supply eq "NULL" || ![$supply isSpecial]} {
    utl::error FLW 980 "shield: no special net VSS"
}
set swire [odb::dbSWire_create $supply ROUTED]
set wires 0
set vias 0
set in [open $::env(ECO_SHIELDS)]
while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    switch -- [lindex $line 0] {
        wire {
            lassign $line - layer_name x1 y1 x2 y2 beside
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL" || [$block findNet $beside] eq "NULL"} {
                utl::error FLW 981 "shield: unknown layer or net in '$line'"
            }
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
            incr wires
        }
        via {
            lassign $line - via_name x y
            set via [$tech findVia $via_name]
            if {$via eq "NULL"} {
                utl::error FLW 981 "shield: unknown via in '$line'"
            }
            odb::dbSBox_create $swire $via $x $y NONE
            incr vias
        }
        default {
            utl::error FLW 982 "shield: unread line '$line'"
        }
    }
}
close $in
if {$wires == 0} {
    utl::error FLW 983 "shield: no shield in $::env(ECO_SHIELDS)"
}
utl::info FLW 984 "shield: $wires VSS wires and $vias vias added beside the clock trunk"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
