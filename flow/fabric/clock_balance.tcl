# The tree builder balances the clock gates' pins against the ungated flops beside them, so the flops
# behind a gate come a gate and a subtree later, about 100 ps at the slow corner. Scan chains thread both
# kinds, and the shift paths between them would need thousands of hold buffers. Each branch under a strip
# root or hclk gets buffers in front of it until its flops' mean arrival is within a step of the latest
# branch's.
set ::balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc balance_flops {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF|ASYNC)} $master]} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc balance_mean {iterms} {
    set total 0.0
    set count 0
    foreach iterm $iterms {
        set arrival [get_property [get_pins [$iterm getName /]] arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {!$count} {
        return ""
    }
    return [expr {$total / $count}]
}

# one buffer in front of a branch's input pin
proc balance_delay {block iterm name} {
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set buffer [odb::dbInst_create $block $::balance_master $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

set block [ord::get_db_block]
set roots {}
foreach name {clock_strip_0 clock_strip_1 clock_strip_2 clock_strip_3 clock_strip_4 clock_strip_5 \
        clock_strip_6 clock_strip_7} {
    lappend roots [$block findNet $name]
}
lappend roots [[$block findBTerm hclk] getNet]

set step 12.0
set added 0
foreach round {1 2 3} {
    estimate_parasitics -placement
    set changed 0
    foreach root $roots {
        set branches {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} {
                set inst [$iterm getInst]
                if {[string match SDF* [[$inst getMaster] getName]]} {
                    set flops [list $iterm]
                } else {
                    set flops {}
                    foreach pin [$inst getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            set flops [balance_flops [$pin getNet]]
                        }
                    }
                }
                set mean [balance_mean $flops]
                if {$mean ne ""} {
                    lappend branches [list $iterm $mean [llength $flops]]
                }
            }
        }
        set latest [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 1}]]
        foreach branch $branches {
            lassign $branch iterm mean count
            set short [expr {$latest - $mean}]
            if {$short < $step} {
                continue
            }
            set buffers [expr {max(1, int($short / (2 * $step)))}]
            for {set index 0} {$index < $buffers} {incr index} {
                balance_delay $block $iterm "clock_balance_$added"
                incr added
            }
            set changed 1
            utl::info FLW 916 [format "clock balance, round %d: %s, %d flops, %.1f ps early, %d buffers" $round \
                [[$iterm getInst] getName] $count $short $buffers]
        }
    }
    if {!$changed} {
        break
    }
}
utl::info FLW 917 "clock balance: $added buffers"
