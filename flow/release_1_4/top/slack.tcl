set ::both_corners 1
set ::clock_tree_built 1
source flow/top/setup.tcl

# SLACK OF THE CHANGED PATHS
# Setup at the slow corner and hold at the fast one, on extracted wires, at each register pin that the
# change reaches, with the start point of its worst path.
extract_wires
reread_budgets extracted

set report [open $env(SLACK_OUT) w]
puts $report "lane\trole\tpin\tsetup_ps\thold_ps\tstart"
set endpoints [open $env(ECO_ENDPOINTS)]
while {[gets $endpoints line] >= 0} {
    lassign $line lane role name
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        error "Slack: no pin $name"
    }
    # A spare's input on its tie has no path before the change
    set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {[llength $path] == 0} {
        puts $report "$lane\t$role\t$name\tnone\tnone\tnone"
        continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $report [format "%s\t%s\t%s\t%.1f\t%.1f\t%s" $lane $role $name $setup $hold $start]
}
close $endpoints
close $report
