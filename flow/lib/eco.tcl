# Register pins whose hold slack is under the margin on the timer's present parasitics, leaving out those
# with too little setup slack to take a buffer.
proc hold_misses {margin setup_reserve} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
        set pin [$path endpoint]
        if {[get_property $pin is_port]} continue
        if {[get_property $pin slack_max] < $setup_reserve} continue
        lappend pins [get_full_name $pin]
    }
    return $pins
}

# Removes every signal wire and routes the design again, globally and in detail.
proc route_again {layers} {
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -congestion_iterations 100
    detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1]
}

# Puts a buffer ahead of each register pin that misses hold on extracted wires, then legalizes and routes
# again, for a few rounds until none misses. The ports named in free are left without case analysis.
proc mend_hold {margin buffer layers {free {}}} {
    for {set round 1} {$round <= 3} {incr round} {
        extract_wires
        reread_budgets extracted
        foreach port $free {
            unset_case_analysis [get_ports $port]
        }
        set pins [hold_misses $margin 50.0]
        puts "Hold: round $round, [llength $pins] register pins under $margin ps"
        if {[llength $pins] == 0} break
        set index 0
        foreach pin $pins {
            insert_buffer -load_pins [list $pin] -buffer_cell $buffer -buffer_name hold_mend_${round}_$index \
                -net_name hold_mend_net_${round}_$index
            incr index
        }
        if {[llength [[ord::get_db_block] getRegions]] > 0} {
            regroup_by_location
        }
        detailed_placement
        route_again $layers
    }

    # Extraction drops the router's patches, which the router puts back without routing anew.
    detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1]
}
