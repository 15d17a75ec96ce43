source [file join [file dirname [info script]] flat_design.tcl]

# Clock arrival at a register's clock pin for its rising edge, midway between early and late.
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
            return ""
        }
        lappend times [$path arrival]
    }
    expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

proc group {port} {
    set name [get_full_name $port]
    if {[string match rst_* $name]} {
        return $name
    }
    lindex [split $name _] 0
}

# PORT REGISTERS
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
}
set registers [dict create]
foreach port [all_inputs -no_clocks] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $clock_pins $name]} {
            dict lappend registers [dict get $clock_pins $name] [group $port]
        }
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[dict exists $clock_pins [get_full_name [$pin instance]]]} {
            set group [group $port]
            if {[string match link_data* [get_full_name $port]]} {
                set group link_output
            }
            dict lappend registers $pin $group
        }
    }
}

# The first search of the design computes every arrival.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach {pin groups} $registers {
    set group [join [lsort -unique $groups] ,]
    set time [arrival $pin]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {$time eq ""} {
        puts "LEVEL unclocked [get_full_name $pin] $group"
        continue
    }
    puts "LEVEL register [get_full_name $pin] [join $clocks ,] $group [format %.6f [expr {$time * 1e9}]]"
}

# PORT TIMING
# Worst setup and hold slack of each port group, by the name before its first underscore, and of each reset.
set port_groups [dict create]
foreach port [all_inputs -no_clocks] {
    dict lappend port_groups "input [group $port]" $port
}
foreach port [all_outputs] {
    dict lappend port_groups "output [group $port]" $port
}
foreach {key ports} $port_groups {
    lassign $key direction name
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay $side $ports -group_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            puts "LEVEL port $direction $name $delay none"
            continue
        }
        set end [lindex $ends 0]
        puts "LEVEL port $direction $name $delay [format %.6f [expr {[$end slack] * 1e9}]] [llength $ports]"
    }
}

# TILE AND TOP REGISTERS
# Mean clock arrival of the tiles' registers against that of the top's own, and the worst paths that cross
# a tile's pins in each direction.
if {[llength $tiles] > 0} {
    set prefixes [lmap tile $tiles { string cat [get_full_name $tile] / }]
    set sums [dict create top 0.0 tile 0.0]
    set counts [dict create top 0 tile 0]
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set time [arrival $pin]
        if {$time eq ""} {
            continue
        }
        set name [get_full_name $pin]
        set side top
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                set side tile
                break
            }
        }
        dict incr counts $side
        dict set sums $side [expr {[dict get $sums $side] + $time}]
    }
    foreach side {top tile} {
        set count [dict get $counts $side]
        if {$count > 0} {
            puts "LEVEL side $side $count [format %.6f [expr {[dict get $sums $side] / $count * 1e9}]]"
        }
    }

    set into {}
    set out_of {}
    foreach pin [get_pins -of_objects $tiles] {
        if {[string match */clk_core [get_full_name $pin]]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend into $pin
        } else {
            lappend out_of $pin
        }
    }
    foreach {direction pins} [list into $into out_of $out_of] {
        foreach delay {max min} {
            set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
            if {[llength $ends] == 0} {
                continue
            }
            set end [lindex $ends 0]
            set start [get_full_name [get_property $end startpoint]]
            set stop [get_full_name [get_property $end endpoint]]
            puts "LEVEL boundary $direction $delay [format %.6f [expr {[$end slack] * 1e9}]] $start $stop"
        }
    }
}

# WHOLE TREES
report_clock_latency -digits 4 > $env(LEVEL_OUT).latency.rpt
puts "LEVEL done"
