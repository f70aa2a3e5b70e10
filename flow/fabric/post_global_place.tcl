source $::env(PROJECT_DIR)/flow/common/scan.tcl
source $::env(PROJECT_DIR)/flow/fabric/scan_stitch.tcl

set block [ord::get_db_block]
set buffer $::env(SCAN_BUFFER)
set chains 16

# flops by clock, each on exactly one
set core [scan_flops_on_clock clk]
set fabric [scan_flops_on_clock hclk]
set flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flop_count
    }
}
if {[llength $core] + [llength $fabric] != $flop_count} {
    error "scan: [llength $core] flops on clk and [llength $fabric] on hclk, of $flop_count scan flops"
}

# tiles by position
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^gen_tile\\?\[(\d+)\\?\]\.tile$} [$inst getName] -> position]} {
        dict set tiles $position $inst
    }
}
if {[dict size $tiles] != 8} {
    error "scan: [dict size $tiles] tiles found"
}

# columns of the strip meet halfway across the channels
set boundaries {}
for {set position 1} {$position < 8} {incr position} {
    set west [[dict get $tiles [expr {$position - 1}]] getBBox]
    set east [[dict get $tiles $position] getBBox]
    lappend boundaries [expr {([$west xMax] + [$east xMin]) / 2}]
}
set columns {}
for {set position 0} {$position < 8} {incr position} {
    dict set columns $position {}
}
foreach unit [fabric_scan_units $core] {
    set column 0
    foreach boundary $boundaries {
        if {[lindex $unit 1] >= $boundary} {
            incr column
        }
    }
    dict lappend columns $column $unit
}

# Chain c takes band c of each column, counted from the south, after the tile above it. Every chain leaves
# a tile on its east edge and enters the next on its west edge, so each band is crossed westward and back.
set strip_lengths [lrepeat $chains 0]
for {set position 0} {$position < 8} {incr position} {
    set units [lsort -integer -index 2 [dict get $columns $position]]
    set count [llength $units]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $units [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set flops [fabric_scan_order $band 2 east]
        set tile_output [[dict get $tiles $position] findITerm "scan_out\[$chain\]"]
        if {[$tile_output getNet] eq "NULL"} {
            error "scan: scan_out\[$chain\] of tile $position is open"
        }
        fabric_scan_insert $block [$tile_output getNet] $flops
        lset strip_lengths $chain [expr {[lindex $strip_lengths $chain] + [llength $flops]}]
    }
}
for {set chain 0} {$chain < $chains} {incr chain} {
    utl::info FLW 921 "scan chain $chain: [lindex $strip_lengths $chain] strip flops on clk"
}

# chain 16 on hclk, from the side of the strip's middle nearest its input pin
set units [fabric_scan_units $fabric]
set pin_box [[lindex [[$block findBTerm {scan_in[16]}] getBPins] 0] getBBox]
set middle [expr {[tcl::mathop::+ 0 {*}[lmap unit $units {lindex $unit 1}]] / max(1, [llength $units])}]
set start [expr {[$pin_box xMin] < $middle ? "west" : "east"}]
set flops [fabric_scan_order $units 2 $start]
set net [scan_input_net $block {scan_in[16]} $buffer]
scan_output $block {scan_out[16]} $buffer [fabric_scan_thread $block $net $flops]
utl::info FLW 922 "scan chain 16: [llength $flops] strip flops on hclk"

estimate_parasitics -placement
