set ::both_corners 1
set ::clock_tree_built 1
source flow/top/setup.tcl

# START CELLS
# Name, place and master of every start cell, fill aside, for the later stages to compare against.
set block [ord::get_db_block]
set start [open $env(FLOW_OUT).start_cells w]
set count 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    puts $start "[list [$inst getName]] [$inst getLocation] [[$inst getMaster] getName]"
    incr count
}
close $start
puts "ECO: $count cells in the start database, fill aside"

# PATCH
# The patch names cells and nets of the start database, the changed cones' cells under new names, and the
# new registers under their own. Each reference is a net by name, a cell's pin, a port or a new net.
remove_fillers
global_route -start_incremental

set new_cells {}
set new_registers {}
set clock_peers {}
set touched_nets {}
set unread_nets {}

# Names from the netlist's escaped identifiers keep their brackets escaped in the database, as the netlist
# reader stores them.
proc db_name {name} {
    if {[string first . $name] < 0} {
        return $name
    }
    string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
    string map {\\ {}} $name
}

proc eco_net {reference} {
    set block [ord::get_db_block]
    switch -- [lindex $reference 0] {
        net {
            set net [$block findNet [lindex $reference 1]]
            if {$net eq "NULL"} {
                error "ECO: no net [lindex $reference 1]"
            }
        }
        pin {
            lassign $reference kind name pin
            set iterm [[$block findInst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_net_[llength $::touched_nets]"]
                $iterm connect $net
            }
        }
        port {
            # Every port meets a buffer first, so new loads take the buffer's output.
            set net [[$block findBTerm [lindex $reference 1]] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    set net [[[$iterm getInst] findITerm Y] getNet]
                    break
                }
            }
        }
        new {
            set net [$block findNet [lindex $reference 1]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [db_name [lindex $reference 1]]]
            }
        }
    }
    lappend ::touched_nets [$net getName]
    return $net
}

proc eco_connect {inst connections} {
    foreach connection $connections {
        lassign $connection pin reference
        [$inst findITerm $pin] connect [eco_net $reference]
    }
}

proc eco_cell {name master connections} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [db_name $name]]
    eco_connect $inst $connections
    lappend ::new_cells $inst
}

# A new register is the scan twin of its synthesized flop. Its scan enable comes from a register of the
# same clock, and its clock and scan input are joined once it is placed.
proc eco_register {name master connections peers} {
    set twin [scan_twin [[ord::get_db] findMaster $master]]
    set inst [odb::dbInst_create [ord::get_db_block] $twin [db_name $name]]
    eco_connect $inst $connections
    set block [ord::get_db_block]
    set peer_insts [lmap peer $peers { $block findInst $peer }]
    [$inst findITerm SE] connect [[[lindex $peer_insts 0] findITerm SE] getNet]
    lappend ::new_registers $inst
    lappend ::new_cells $inst
    dict set ::clock_peers [$inst getName] $peer_insts
}

proc eco_rewire {name pin reference} {
    set block [ord::get_db_block]
    set net [eco_net $reference]
    if {$name eq "port"} {
        set bterm [$block findBTerm $pin]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
    } else {
        set iterm [[$block findInst $name] findITerm $pin]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    if {$old ne "NULL"} {
        lappend ::unread_nets [$old getName]
    }
}

source $env(ECO_PATCH)
puts "ECO: [llength $new_cells] cells added by the patch, [llength $new_registers] of them registers"

# DEAD CELLS
# Old logic that now drives nothing goes, back through its inputs, up to registers and blocks.
set removed {}
proc sweep_dead {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver ne {}} {
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]]} return
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend ::removed [$driver getName]
        odb::dbInst_destroy $driver
        foreach input [lsort -unique $inputs] {
            lappend ::touched_nets [$input getName]
            sweep_dead $input
        }
    }
    odb::dbNet_destroy $net
}
foreach name [lsort -unique $unread_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        sweep_dead $net
    }
}
puts "ECO: [llength $removed] cells left dead and removed"

# PLACEMENT OF NEW CELLS
# Each new cell starts at the mean of the placed pins on its nets, in rounds so that cells that meet only
# new cells follow those; the clock is left out, and so are wide nets. Legalizing then moves new cells alone.
proc placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set pins [$net getITerms]
        if {[llength $pins] > 24} continue
        foreach other $pins {
            set peer [$other getInst]
            if {$peer eq $inst || ![$peer isPlaced]} continue
            lappend points [inst_centre $peer]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

set waiting $new_cells
for {set round 0} {$round < 20 && [llength $waiting] > 0} {incr round} {
    set next {}
    set placed_now {}
    foreach inst $waiting {
        set points [placed_neighbours $inst]
        if {[llength $points] == 0} {
            lappend next $inst
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        lappend placed_now [list $inst [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    foreach item $placed_now {
        lassign $item inst x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set waiting $next
}
if {[llength $waiting] > 0} {
    error "ECO: [llength $waiting] new cells meet no placed cell: [lmap inst $waiting { $inst getName }]"
}

# CLOCK
# A new register joins the clock net of the nearest register of its own lane clock.
foreach inst $new_registers {
    lassign [inst_centre $inst] x y
    set best {}
    set distance {}
    foreach peer [dict get $clock_peers [$inst getName]] {
        lassign [inst_centre $peer] px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance eq {} || $d < $distance} {
            set distance $d
            set best $peer
        }
    }
    set net [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $net
    lappend touched_nets [$net getName]
}

# SCAN
# The new registers of a lane go into the chain after the nearest of the lane's own flops whose next element
# is also a flop, sorted west to east.
set lanes {}
foreach inst $new_registers {
    regexp {^(lane\[\d+\])} [plain_name [$inst getName]] -> lane
    dict lappend lanes $lane $inst
}
foreach lane [dict keys $lanes] {
    set flops [lsort -command {apply {{a b} {expr {[lindex [inst_centre $a] 0] - [lindex [inst_centre $b] 0]}}}} \
        [dict get $lanes $lane]]
    lassign [inst_centre [lindex $flops 0]] x y
    set best {}
    set distance {}
    foreach inst [$block getInsts] {
        set name [plain_name [$inst getName]]
        if {[string first "${lane}.u_lane." $name] != 0 || ![string match SDFH* [[$inst getMaster] getName]]} continue
        if {$inst in $flops} continue
        set next [next_scan_element [[$inst findITerm QN] getNet]]
        if {[lindex $next 0] ne "flop" || [lindex $next 1] in $flops} continue
        lassign [inst_centre $inst] px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance eq {} || $d < $distance} {
            set distance $d
            set best [list $inst [lindex $next 1]]
        }
    }
    if {$best eq {}} {
        error "Scan: no flop of $lane to follow"
    }
    lassign $best previous following
    set scan_input [$following findITerm SI]
    set net [$scan_input getNet]
    $scan_input disconnect
    set output [chain_through $net $flops]
    $scan_input connect $output
    lappend touched_nets [$net getName] [$output getName]
    puts "Scan: [llength $flops] new flops of $lane after [$previous getName]"
}

# LEGALIZE
# Only new cells may move: every start cell is locked for the legalizer and released after it.
global_connect
regroup_by_location
set is_new {}
foreach inst $new_cells {
    dict set is_new $inst 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst] || [$inst isFixed]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# WIRES
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched_nets [[$iterm getNet] getName]
        }
    }
}
set rerouted 0
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $env(FLOW_OUT)_drc.rpt

# TIMING
extract_wires
reread_budgets extracted
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $env(FLOW_OUT).odb
