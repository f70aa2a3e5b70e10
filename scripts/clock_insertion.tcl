set insertion_limit $::env(FLAT_INSERTION_LIMIT)
set skew_limit $::env(FLAT_SKEW_LIMIT)
put clock "limits: insertion $insertion_limit ps, skew $skew_limit ps"

# A flop's insertion is the late arrival of the rising edge at its clock pin, derated as the SDC says,
# less that at the clk port. The port's arrival is that of the edge at the input of its driving cell, so
# the driver's delay into the fabric's load counts in.
set source [get_property [sta::find_pin clk] arrival_max_rise]
if {![string is double -strict $source]} {
    error "the clk port has no arrival ($source)"
}

# flops on clk by tile, the rest in the top
set tile_names {}
foreach tile $tiles {
    lappend tile_names [get_full_name $tile]
}
set groups [dict create]
foreach name [concat $tile_names top] {
    dict set groups $name {}
}
set unmeasured {}
foreach pin [all_registers -edge_triggered -clock clk -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        lappend unmeasured $name
        continue
    }
    set owner top
    foreach tile $tile_names {
        if {[string first $tile/ $name] == 0} {
            set owner $tile
            break
        }
    }
    dict lappend groups $owner [list [expr {$arrival - $source}] $name]
}
if {[llength $unmeasured]} {
    fail clock "[llength $unmeasured] flops on clk have no clock arrival, first [lrange $unmeasured 0 4]"
}

# insertion and skew of each group; the limits hold for the tiles' flops
set everything {}
dict for {name flops} $groups {
    if {![llength $flops]} {
        fail clock "no flop on clk found in $name"
        continue
    }
    set flops [lsort -real -index 0 $flops]
    set earliest [lindex $flops 0 0]
    set latest [lindex $flops end 0]
    put clock [format "%s %s %s: %d flops, insertion %.1f to %.1f ps, skew %.1f ps" \
        $mode $corner $name [llength $flops] $earliest $latest [expr {$latest - $earliest}]]
    if {$name ne "top"} {
        lappend everything {*}$flops
    }
}
if {![llength $everything]} {
    error "no flop on clk in any tile"
}

# every tile
set everything [lsort -real -index 0 $everything]
set earliest [lindex $everything 0 0]
set latest [lindex $everything end 0]
set skew [expr {$latest - $earliest}]
put clock [format "summary %s %s: %d tile flops, insertion %.1f to %.1f ps, skew %.1f ps" \
    $mode $corner [llength $everything] $earliest $latest $skew]
if {$latest > $insertion_limit} {
    fail clock [format "insertion %.1f ps at %s is over the limit of %s ps" $latest [lindex $everything end 1] \
        $insertion_limit]
}
if {$skew > $skew_limit} {
    fail clock [format "skew %.1f ps, from %s to %s, is over the limit of %s ps" $skew \
        [lindex $everything 0 1] [lindex $everything end 1] $skew_limit]
}

put clock "\nearliest flops"
foreach flop [lrange $everything 0 9] {
    put clock [format "%7.1f ps %s" {*}$flop]
}
put clock "\nlatest flops"
foreach flop [lreverse [lrange $everything end-9 end]] {
    put clock [format "%7.1f ps %s" {*}$flop]
}
