# Standard cells by threshold flavour, fill, taps and other physical cells left out.
proc report_cell_mix {} {
    set counts [dict create L 0 R 0 SL 0]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
        set area [expr {$area + [master_area $master]}]
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "Cells: %d standard cells, %.1f um2" $total $area]
    dict for {flavour count} $counts {
        puts [format "Cells: %-2s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
    }
}

# Setup slack of each register of a set on paths from the same set, then the worst such path.
proc report_loop_slack {label pattern} {
    set cells [get_cells -quiet $pattern]
    puts "Loop $label: [llength $cells] registers fit $pattern"
    if {[llength $cells] > 0} {
        report_checks -from $cells -to $cells -path_delay max -group_path_count [llength $cells] \
            -endpoint_path_count 1 -format end
        report_checks -from $cells -to $cells -path_delay max -fields {fanout}
    }
}
