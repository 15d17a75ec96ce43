source [file join [file dirname [info script]] flat_design.tcl]

proc figure {args} {
    puts "FLAT [join $args { }]"
}

proc seconds_to_ns {value} {
    format %.4f [expr {$value * 1e9}]
}

# SLACK
foreach side {max min} check {setup hold} {
    figure ${check}_wns_ns [seconds_to_ns [sta::worst_slack_cmd $side]]
    figure ${check}_tns_ns [seconds_to_ns [sta::total_negative_slack_cmd $side]]
    report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
        -digits 3 > $env(FLAT_OUT).$check.rpt
}

# DFE LOOP
# Each subchannel's loop runs from its last decision register through four selects back into the same register.
if {$env(FLAT_DFE)} {
    set loops 0
    foreach flop [get_cells -hierarchical *u_dfe.decision*] {
        set name [string map {\\ {}} [get_full_name $flop]]
        if {![regexp {^(.*)/u_dfe\.decision\[(\d)\]\[3\]} $name -> tile subchannel]} {
            continue
        }
        set ends [find_timing_paths -from $flop -to $flop -path_delay max -group_path_count 1]
        if {[llength $ends] == 0} {
            figure dfe_loop $tile $subchannel none
            continue
        }
        set end [lindex $ends 0]

        # The path's pins run from its end back through the clock tree, so the register's clock pin follows
        # the first pin of the data path.
        set pins [[$end path] pins]
        set launch [lindex $pins [expr {[lsearch -exact $pins [[[$end path] start_path] pin]] + 1}]]
        set start [string map {\\ {}} [get_full_name $launch]]
        set finish [string map {\\ {}} [get_full_name [$end pin]]]
        figure dfe_loop $tile $subchannel [seconds_to_ns [$end slack]] [seconds_to_ns [$end data_arrival_time]] \
            [seconds_to_ns [$end data_required_time]] $start $finish
        incr loops
    }
    figure dfe_loops $loops
}
figure done
