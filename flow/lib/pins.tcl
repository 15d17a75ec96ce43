# Tracks of a layer across an edge, without those that the supply straps of the layer cover or crowd.
# The supply wires are set before the pins, so each answer is kept for the next call.
proc free_tracks {layer edge} {
    global free_track_cache
    set vertical [expr {$edge in {north south}}]
    if {[info exists free_track_cache($layer,$vertical)]} {
        return $free_track_cache($layer,$vertical)
    }
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set margin [expr {[$tech_layer getPitch]}]
    set covered {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $tech_layer} continue
                if {$vertical} {
                    lappend covered [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]
                } else {
                    lappend covered [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]
                }
            }
        }
    }
    set free {}
    foreach track $tracks {
        set clear 1
        foreach {low high} $covered {
            if {$track >= $low && $track <= $high} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $track
        }
    }
    set free_track_cache($layer,$vertical) $free
}

# Places ports in the given order, evenly spread along one edge of the die from begin to end (microns along
# the edge, west to east or south to north), each on the nearest free track of the layer.
proc place_pin_row {ports edge layer begin end} {
    set die [[ord::get_db_block] getDieArea]
    set tracks [free_tracks $layer $edge]
    if {$edge in {north south}} {
        set across [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
    } else {
        set across [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
    }
    set count [llength $ports]
    set step [expr {$count > 1 ? ($end - $begin) / ($count - 1.0) : 0}]
    set used {}
    for {set i 0} {$i < $count} {incr i} {
        set along [ord::microns_to_dbu [expr {$count > 1 ? $begin + $i * $step : ($begin + $end) / 2.0}]]
        set best {}
        foreach track $tracks {
            if {[dict exists $used $track]} continue
            if {$best eq {} || abs($track - $along) < abs($best - $along)} {
                set best $track
            }
        }
        dict set used $best 1
        if {$edge in {north south}} {
            set location [list [ord::dbu_to_microns $best] [ord::dbu_to_microns $across]]
        } else {
            set location [list [ord::dbu_to_microns $across] [ord::dbu_to_microns $best]]
        }
        place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -force_to_die_boundary
    }
}

# Port bits of a bus in index order.
proc bus_bits {name} {
    set bits [lmap port [get_ports $name\[*\]] { get_full_name $port }]
    lsort -command {apply {{a b} {
        expr {[regsub {.*\[(\d+)\]$} $a {\1}] - [regsub {.*\[(\d+)\]$} $b {\1}]}
    }}} $bits
}
