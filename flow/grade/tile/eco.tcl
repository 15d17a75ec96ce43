set ::both_corners 1
set ::clock_tree_built 1
source flow/tile/setup.tcl

# REPAIR ON EXTRACTED WIRES
# At 800 ps the routed tile can keep a few picoseconds of setup misses in the FFE's tap sums, and of hold
# misses at the ADC inputs, whose budget lets a sample come 30 ps before the mean. Both are repaired on
# the extracted wires with some margin, and only the nets that change are routed again.
extract_wires
reread_budgets extracted
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_timing -setup -setup_margin 8
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 6
set_case_analysis 0 [get_ports scan_en]

# ADC WINDOW
# Where a register pin misses hold with its setup slack nearly spent, as on the ADC inputs, another buffer
# costs more setup than the pin has. The buffers on its input path take instead the size that leaves the
# most of the smaller of its two slacks.
proc balance_window {pin sizes} {
    set chain {}
    set load $pin
    while {[llength $chain] < 4} {
        set net [get_nets -of_objects [get_pins $load]]
        set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $cell ref_name]]} break
        lappend chain $cell
        set load [get_full_name [get_pins -of_objects $cell -filter "direction==input"]]
    }
    foreach cell $chain {
        set best [get_property $cell ref_name]
        set best_score [expr {min([get_property [get_pins $pin] slack_min], [get_property [get_pins $pin] slack_max])}]
        foreach size $sizes {
            replace_cell $cell $size
            set score [expr {min([get_property [get_pins $pin] slack_min], [get_property [get_pins $pin] slack_max])}]
            if {$score > $best_score} {
                set best $size
                set best_score $score
            }
        }
        replace_cell $cell $best
    }
    return [format "%s %.1f/%.1f" $pin [get_property [get_pins $pin] slack_min] [get_property [get_pins $pin] slack_max]]
}

set window_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 2.0] {
    set pin [get_full_name [$path endpoint]]
    if {[get_property [get_pins $pin] is_port]} continue
    puts "Window: [balance_window $pin $window_sizes]"
}
detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $env(FLOW_OUT)_drc.rpt

# REPORTS
extract_wires
reread_budgets extracted
source flow/tile/report.tcl
unset_case_analysis [get_ports scan_en]
report_worst_slack -min

# RESULTS
write_db $env(FLOW_OUT).odb
