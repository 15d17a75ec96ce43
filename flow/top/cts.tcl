set ::both_corners 1
source flow/top/setup.tcl

# CLOCK TRUNK
# A balanced binary trunk runs along the free rows at the top of the north band, from the clock pin at the
# middle of the north edge to one leaf above each tile's centre, in four levels with equal wire to every
# leaf. A piece of trunk wire between two buffers is at most 150 um.
set block [ord::get_db_block]
set tiles [strip_tiles]
set first [[lindex $tiles 0] getBBox]
set last [[lindex $tiles end] getBBox]
set west [ord::dbu_to_microns [expr {([$first xMin] + [$first xMax]) / 2}]]
set east [ord::dbu_to_microns [expr {([$last xMin] + [$last xMax]) / 2}]]
set lanes [llength $tiles]
set span [expr {($east - $west) * $lanes / ($lanes - 1)}]
set centre [expr {($west + $east) / 2}]

set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set row_height [ord::dbu_to_microns [$site getHeight]]
set trunk_y [expr {[lindex [ord::get_die_area] 3] - 2 * $row_height}]

set port_net [[$block findBTerm clk_core] getNet]
set sinks [$port_net getITerms]
foreach iterm $sinks {
    $iterm disconnect
}
set trunk_buffer BUFx16f_ASAP7_75t_L
set leaves [trunk_node $port_net $centre $span 0 4 $trunk_y $trunk_buffer 150.0 0]

# The central units take a leaf of their own, hung from the level-3 node west of the centre at the same
# reach as that node's two lane leaves.
set reach [expr {$span / 32.0}]
set central [clock_buffer clock_central $trunk_buffer [expr {$centre - $reach}] $trunk_y \
    [$block findNet clock_trunk_3_3_net]]

# Each leaf feeds its lane's standby gate, bus activity gate and the two lane registers on the free clock.
foreach iterm $sinks {
    if {[regexp {^lane\\?\[(\d+)\\?\]} [[$iterm getInst] getName] -> lane]} {
        $iterm connect [lindex $leaves $lane]
    } else {
        $iterm connect $central
    }
}
puts "Clock: trunk of [llength $leaves] leaves, [llength $sinks] sinks moved to the leaves"

# The lockup latches at the ends of the eight core chains open on the falling edge, half a cycle before the
# registers, and their scan outputs have a functional budget. They take a branch of their own from the
# east leaf, the nearest to the scan outputs, which is set 30 ps before the registers (BALANCE): within the
# port registers' skew limit of 44.45 ps, and with the rest of it left to the outputs.
set lockups {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
    if {[regexp {^scan_lockup_(\d+)$} [$inst getName] -> chain] && $chain < 8} {
        lappend lockups $inst
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
}
set lockup_net [clock_buffer clock_lockup BUFx6f_ASAP7_75t_L [ord::dbu_to_microns [expr {$sum_x / [llength $lockups]}]] \
    [ord::dbu_to_microns [expr {$sum_y / [llength $lockups]}]] [lindex $leaves end]]
foreach inst $lockups {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $lockup_net
}
puts "Clock: [llength $lockups] lockup latches on a branch of their own"

# The trunk is legalized once and then held, so that neither repair nor later legalization moves or
# resizes a buffer of it.
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]] || [$inst getName] eq "clock_central"} {
        $inst setPlacementStatus FIRM
    }
}

# TREES BELOW THE LEAVES
# Each tree below a lane gate is balanced to the tile's insertion delay from its timing view.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
# Each tile's clock pin leaves its lane gate's net here and gets a branch of its own after the tree is built,
# since the tile's registers come a tile latency after the pin while the lane's registers hang on the tree.
set tile_pins [dict create]
foreach gate $gates {
    if {![string match *u_lane_gate* [$gate getName]]} continue
    regexp {^lane\\?\[(\d+)\\?\]} [$gate getName] -> lane
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict set tile_pins $lane $iterm
            $iterm disconnect
        }
    }
}
if {[dict size $tile_pins] != $lanes} {
    error "Clock: found [dict size $tile_pins] tile clock pins on the lane gates, not $lanes"
}
set tree_nets [list [$central getName] [[[$block findBTerm clk_fabric] getNet] getName]]
foreach gate $gates {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -max_skew 20
report_cts

# TILE BRANCHES
# Below each lane gate, one buffer takes the lane's tree and another the tile's clock pin, so that each
# branch can be delayed on its own. A tile pin counts with the mean latency of the tile's registers from its
# slow timing view, so that the tile's registers and the top's share one mean arrival when both levels are
# timed flat.
set ::block_latency [read_block_latency $env(TILE_LATENCY)]
puts [format "Clock: the tile's registers come %.1f ps after its clock pin at the slow corner" $::block_latency]
set delay_buffer BUFx4f_ASAP7_75t_L
set lane_roots [dict create]
set tile_roots [dict create]
foreach gate $gates {
    if {![string match *u_lane_gate* [$gate getName]]} continue
    regexp {^lane\\?\[(\d+)\\?\]} [$gate getName] -> lane
    set gclk [[$gate findITerm GCLK] getNet]
    set root [insert_buffer -net [$gclk getName] -buffer_cell $delay_buffer -buffer_name clock_lane_root_$lane \
        -net_name clock_lane_root_net_$lane]
    dict set lane_roots $lane [[$block findInst [$root getName]] findITerm Y]
    # The gate drives a new net after the insertion, and the old one stays with the loads.
    set gclk [[$gate findITerm GCLK] getNet]
    lassign [[dict get $tile_pins $lane] getAvgXY] found x y
    set tile_net [clock_buffer clock_tile_root_$lane BUFx6f_ASAP7_75t_L [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] $gclk]
    [dict get $tile_pins $lane] connect $tile_net
    dict set tile_roots $lane [[$block findInst clock_tile_root_$lane] findITerm Y]
}
detailed_placement

# BALANCE
# The trees below the lane gates come out at different depths, so the latest lane, its registers or its
# tile's, sets the target. Every other branch is delayed to it after its buffer, gate or leaf, so that the
# gates stay the first cells after the trunk: the other lanes and tiles, the bus stages, the central units
# and the two lane registers on the free clock.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_buffer_arrivals "trunk leaves" [lmap leaf $leaves { [[$leaf getFirstOutput] getInst] getName }]
set target 0.0
foreach kind {lane tile} roots [list $lane_roots $tile_roots] {
    set arrivals {}
    dict for {lane driver} $roots {
        lappend arrivals [mean_arrival [tree_sinks [$driver getNet]]]
    }
    set target [tcl::mathfunc::max $target {*}$arrivals]
    puts "Clock: the ${kind} registers' mean arrival in each lane: [join [lmap arrival $arrivals { format %.1f $arrival }]]"
}
puts [format "Clock: the latest lane's or tile's registers arrive at %.1f ps on average" $target]
pad_branch $central $target $delay_buffer clock_central_delay
pad_branch $lockup_net [expr {$target - 30.0}] $delay_buffer clock_lockup_delay
trim_branch [[$block findInst clock_lockup] findITerm Y] [lockup_target $target] $delay_buffer
estimate_parasitics -placement
trim_branch [[$block findInst clock_lockup] findITerm Y] [lockup_target $target] $delay_buffer
dict for {lane driver} $lane_roots {
    pad_branch [$driver getNet] $target $delay_buffer clock_lane_delay_$lane
}
dict for {lane driver} $tile_roots {
    pad_branch [$driver getNet] $target $delay_buffer clock_tile_delay_$lane
}
foreach gate $gates {
    if {![string match *u_bus_gate* [$gate getName]]} continue
    regexp {^lane\\?\[(\d+)\\?\]} [$gate getName] -> lane
    pad_branch [[$gate findITerm GCLK] getNet] $target $delay_buffer clock_bus_delay_$lane
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set free {}
    foreach iterm [[lindex $leaves $lane] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] &&
            ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend free "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set buffer [insert_buffer -load_pins $free -buffer_cell $delay_buffer -buffer_name clock_free_$lane \
        -net_name clock_free_net_$lane]
    set buffer [$block findInst [$buffer getName]]
    pad_branch [[$buffer findITerm Y] getNet] $target $delay_buffer clock_free_delay_$lane
}

# LOCKUP LATCHES
# The latches take the kit's fastest latch.
foreach inst $lockups {
    $inst swapMaster [[ord::get_db] findMaster DLLx2_ASAP7_75t_SL]
}

# Repair keeps the trunk as it stands.
set_dont_touch [get_cells {clock_trunk_* clock_central}]

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_constraints $env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew
report_port_registers
report_tile_registers

# REPAIR
# scan_en is freed so that the scan shift paths get hold repair as well. The small hold margin keeps the
# 1,536 ADC inputs, which meet hold by a few picoseconds, free of padding.
unset_case_analysis [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin 4 -hold_missed_only
mend_port_buffers
regroup_by_location
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
source flow/top/report.tcl
report_worst_slack -min
report_port_registers
report_tile_registers

# RESULTS
write_db $env(FLOW_OUT).odb
