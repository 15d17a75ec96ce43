source [file join [file dirname [info script]] flat_timing.tcl]

proc grade {args} {
    puts "GRADE [join $args { }]"
}

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

proc picoseconds {value} {
    format %.2f [expr {$value * 1e12}]
}

# A pin's register array: the lane and bit indices and the mapped register's suffix are left out, so that
# the sixteen lanes and every bit of one array fall together.
proc family {name} {
    if {[string first / $name] >= 0} {
        set name [string range $name 0 [expr {[string last / $name] - 1}]]
    }
    regsub {\$.*$} $name {} name
    regsub -all {\[\d+\]} $name {[*]} name
    return $name
}

proc cell_of {pin} {
    set instance [$pin instance]
    if {$instance eq "NULL" || [$pin is_top_level_port]} {
        return port
    }
    get_property $instance ref_name
}

# CLOCK ARRIVAL
# The launching register's clock pin follows the path's first data pin among the path's pins, which run from
# its end back through the clock tree. Its arrival is the latest (setup) or earliest (hold) edge ahead of
# the data, so that a latch on the falling edge is read alike.
proc launch_clock {end side} {
    set path [$end path]
    set first [[$path start_path] pin]
    if {[$first is_top_level_port]} {
        return ""
    }
    set pins [$path pins]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $first] + 1}]]
    if {$clock_pin eq "" || ![sta::is_clock $clock_pin]} {
        return ""
    }
    set launch [sta::time_ui_sta [get_property [lindex [get_property $end points] 0] arrival]]
    set found ""
    foreach edge {rise fall} {
        set arrival [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] $edge $side]
        if {$arrival eq "NULL" || [$arrival arrival] > $launch} {
            continue
        }
        if {$found eq "" || [$arrival arrival] > $found} {
            set found [$arrival arrival]
        }
    }
    return $found
}

# PATH FIGURES
# Cells between the launching and capturing register, the delay of cells (clock to output included) against
# that of nets from driver pin to load pin, the wire and pin capacitance that the path's drivers see, and
# every instance of the path with its cell, registers included.
proc stages {end side} {
    set points [get_property $end points]
    set first [get_property [lindex $points 0] pin]
    set last [get_property [lindex $points end] pin]
    set skip {}
    foreach pin [list $first $last] {
        if {![$pin is_top_level_port]} {
            lappend skip [plain [$pin instance]]
        }
    }
    set cells [dict create]
    set members [dict create]
    set cell_time 0.0
    set net_time 0.0
    set wire_load 0.0
    set pin_load 0.0
    set clock [launch_clock $end $side]
    if {$clock ne ""} {
        set cell_time [expr {[get_property [lindex $points 0] arrival] - [sta::time_sta_ui $clock]}]
    }
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set instance [expr {[$pin is_top_level_port] ? "" : [plain [$pin instance]]}]
        if {$previous ne ""} {
            lassign $previous previous_instance previous_arrival
            if {$instance ne "" && $instance eq $previous_instance} {
                set cell_time [expr {$cell_time + $arrival - $previous_arrival}]
            } else {
                set net_time [expr {$net_time + $arrival - $previous_arrival}]
            }
        }
        if {$instance ne "" && $instance ni $skip} {
            dict set cells $instance 1
        }
        if {$instance ne ""} {
            dict set members $instance [get_property [$pin instance] ref_name]
        }
        if {$pin ne $last && [sta::pin_direction $pin] in {output input} && [$pin net] ne "NULL"
            && ([$pin is_top_level_port] || [sta::pin_direction $pin] eq "output")} {
            set wire_load [expr {$wire_load + [[$pin net] wire_capacitance [sta::cmd_scene] $side]}]
            set pin_load [expr {$pin_load + [[$pin net] pin_capacitance [sta::cmd_scene] $side]}]
        }
        set previous [list $instance $arrival]
    }
    set latency [expr {$clock eq "" ? "port" : [picoseconds $clock]}]
    list [dict size $cells] [format %.2f $cell_time] [format %.2f $net_time] [format %.3f [expr {$wire_load * 1e15}]] \
        [format %.3f [expr {$pin_load * 1e15}]] $latency \
        [join [lmap {name cell} $members { string cat $name = $cell }] ,]
}

proc kind {end} {
    if {[$end is_gated_clock]} {
        return gating
    }
    if {[$end is_path_delay]} {
        return bound
    }
    if {[$end is_output_delay]} {
        return output
    }
    return register
}

# FAILING ENDPOINTS
# Every endpoint with negative slack, worst path each. The first path of each pair of start and end arrays is
# reported in full, so that the worst path of every class can be read. Setup endpoints that pass by less
# than the margin are listed by name, so that a class with no failing endpoint still shows its worst slack.
# The figures are printed once the report file is closed, since the report takes the session's output.
set written [dict create]
set index 0
set lines {}
set reported {}
sta::redirect_file_begin $env(FLAT_OUT).classes.rpt
foreach side {max min} check {setup hold} margin [list $env(GRADE_MARGIN) 0] {
    set ends [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 10000000 \
        -endpoint_path_count 1 -sort_by_slack]
    set count 0
    foreach end $ends {
        set start_pin [get_property $end startpoint]
        set end_pin [get_property $end endpoint]
        set start [plain $start_pin]
        set finish [plain $end_pin]
        if {[$end slack] >= 0} {
            if {[sta::time_sta_ui [$end slack]] < $margin} {
                lappend lines [list near $check [picoseconds [$end slack]] $start $finish [cell_of $end_pin] [kind $end]]
            }
            continue
        }
        incr count
        set pair "$check [family $start] [family $finish]"
        set number -
        if {![dict exists $written $pair]} {
            set number [incr index]
            dict set written $pair $number
            puts "PATH $number"
            sta::report_path_end $end
            if {$check eq "setup"} {
                set instances [dict create]
                foreach point [get_property $end points] {
                    set pin [get_property $point pin]
                    if {![$pin is_top_level_port]} {
                        dict set instances [plain [$pin instance]] [$pin instance]
                    }
                }
                set from [expr {[$start_pin is_top_level_port] ? $start_pin : [$start_pin instance]}]
                lappend reported [list $number $from $end_pin [dict values $instances]]
            }
        }
        lassign [stages $end $side] cells cell_time net_time wire_load pin_load latency members
        lappend lines [list end $check [picoseconds [$end slack]] $start $finish [cell_of $start_pin] \
            [cell_of $end_pin] [kind $end] $cells $cell_time $net_time $wire_load $pin_load $latency \
            [picoseconds [$end target_clk_delay]] $number $members]
    }
    lappend lines [list failing $check $count]
}
sta::redirect_file_end
foreach line $lines {
    grade {*}$line
}

# WORST OF EACH GROUP
# One path for each path group, which shows the clock crossings' bound apart from the clocks' own paths.
foreach side {max min} check {setup hold} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
        grade group $check [kind $end] [picoseconds [$end slack]] [plain [get_property $end startpoint]] \
            [plain [get_property $end endpoint]]
    }
}

# THRESHOLD WHAT-IF
# Each reported setup path timed again with every cell on it, registers included, swapped to its SLVT twin,
# then swapped back: what the threshold alone can give that path, with its sizes and placement as they are.
if {$env(GRADE_SWAP)} {
    foreach entry $reported {
        lassign $entry number from end_pin instances
        set swapped {}
        foreach instance $instances {
            set cell [get_property $instance ref_name]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $cell -> base]} {
                continue
            }
            if {[get_lib_cells -quiet */${base}SL] eq ""} {
                continue
            }
            replace_cell $instance ${base}SL
            lappend swapped $instance $cell
        }
        set ends [find_timing_paths -path_delay max -from $from -to $end_pin]
        set slack [expr {[llength $ends] ? [picoseconds [[lindex $ends 0] slack]] : "none"}]
        foreach {instance cell} $swapped {
            replace_cell $instance $cell
        }
        grade swap $number $slack [expr {[llength $swapped] / 2}] [llength $instances]
    }
}

grade done
