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
    lindex [split [get_full_name $port] _] 0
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

# WHOLE TREES
report_clock_latency -digits 4 > $env(LEVEL_OUT).latency.rpt
puts "LEVEL done"
