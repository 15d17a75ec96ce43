set ::both_corners 1
set ::clock_tree_built 1
source flow/top/setup.tcl

# DETAILED ROUTE
# Signals keep to M2 to M7, and the router reaches the cells' M1 pins from M2.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $env(FLOW_OUT)_drc.rpt

# BALANCE ON EXTRACTED WIRES
# The padding that the clock tree stage set from estimates is trimmed here on extracted wires, and the
# design is routed again. The latest lane or tile without its padding sets the target; a tile's clock pin
# counts with the mean latency of the tile's registers.
set ::block_latency [read_block_latency $env(TILE_LATENCY)]
extract_wires
report_port_registers
report_tile_registers
set block [ord::get_db_block]
set lane_drivers {}
set other_drivers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_(lane|tile)_root_\d+$} $name]} {
        lappend lane_drivers [$inst findITerm Y]
    } elseif {[string match *u_bus_gate.u_icg $name]} {
        lappend other_drivers [$inst findITerm GCLK]
    } elseif {$name eq "clock_central" || ([string match clock_free_* $name] && ![string match *_delay_* $name])} {
        lappend other_drivers [$inst findITerm Y]
    }
}
set target 0.0
foreach driver $lane_drivers {
    lassign [branch_timing $driver] arrival step count
    set target [expr {max($target, $arrival - $step * $count)}]
}
puts [format "Clock: target %.1f ps on extracted wires" $target]
# The central units' leaf is held against repair, and is freed here while its branch may take buffers.
unset_dont_touch [get_cells clock_central]
set changes {}
foreach driver [concat $lane_drivers $other_drivers] {
    lappend changes [trim_branch $driver $target BUFx4f_ASAP7_75t_L]
}
lappend changes [trim_branch [[$block findInst clock_lockup] findITerm Y] [lockup_target $target] BUFx4f_ASAP7_75t_L]
set_dont_touch [get_cells clock_central]
puts "Clock: padding buffers taken out of each branch: $changes"

regroup_by_location
detailed_placement
check_placement
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_global_routing_layer_adjustment M2-M7 0.15
global_route -congestion_iterations 100
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $env(FLOW_OUT)_drc.rpt
extract_wires
reread_budgets extracted
report_port_registers
report_tile_registers
report_worst_slack -max
report_worst_slack -min

# REPAIR ON EXTRACTED WIRES
# The routed wires leave some shift paths short of hold and some paths short of setup. The repair
# extracts, repairs and routes again.
unset_case_analysis [get_ports scan_en]
set routed_hold_margin 4
set routed_layers {M2 M7}
source $env(ROUTED_REPAIR_HOOK)

# RESULTS
write_db $env(FLOW_OUT).odb
