# The trunk and balance buffers drive nets of their own names, which one Verilog module can't hold, so
# each such net takes its driver's name with an _output suffix before any netlist is written.
read_db $::env(FABRIC_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    if {[$block findNet ${name}_output] ne "NULL"} {
        error "net names: ${name}_output is taken"
    }
    $net rename ${name}_output
    incr renamed
}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        error "net names: [$net getName] is still an instance's name"
    }
}
utl::info FLW 918 "net names: $renamed nets renamed"
write_db $::env(FABRIC_ODB)
