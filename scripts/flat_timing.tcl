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

# ADC CAPTURE
# The tile's capture registers meet the cycle with the least margin, so their worst slack is given apart.
set capture_pins [get_pins -hierarchical *u_input.sample*/D]
set values {}
foreach side {max min} {
    set ends [find_timing_paths -to $capture_pins -path_delay $side -group_path_count 1]
    lappend values [expr {[llength $ends] ? [seconds_to_ns [[lindex $ends 0] slack]] : "none"}]
}
figure adc_capture [llength $capture_pins] {*}$values

# NAMED PINS
# Register pins that a change reaches, each with its worst setup and hold slack in this session.
if {$env(FLAT_PINS) ne ""} {
    set listing [open $env(FLAT_PINS)]
    while {[gets $listing line] >= 0} {
        lassign $line lane role name
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} {
            figure pin $lane $role $name missing
            continue
        }
        set values {}
        foreach side {max min} {
            set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
            lappend values [expr {[llength $ends] ? [seconds_to_ns [[lindex $ends 0] slack]] : "none"}]
        }
        figure pin $lane $role $name {*}$values
    }
    close $listing
}
figure done
