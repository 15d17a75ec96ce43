set ::both_corners 1
set ::clock_tree_built 1
source flow/top/setup.tcl

# RELEASE 1.4 IN METAL
# The spares of each lane are connected as the change list says, the revision byte's bit 0 moves to its
# tie-high, and only the nets that these edits touch are routed again. No cell is added, removed, resized
# or moved, fillers included.
source $env(ECO_CHANGES)
set block [ord::get_db_block]
set touched {}
set new_nets [concat {*}$eco_new_nets]

proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        error "ECO: no cell $name"
    }
    return $inst
}

# A net of the change list: one that it names as new is made, and any other must exist already
proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet [odb_name $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
        if {[lsearch -exact $::new_nets $name] < 0} {
            error "ECO: no net $name, and the change list does not make it"
        }
        set net [odb::dbNet_create $block $name]
    }
    dict set ::touched [$net getName] $net
    return $net
}

# A pin moves to a net: off its holding tie or old net, whose wires then change too
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} {
            return
        }
        dict set ::touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
}

global_route -start_incremental

# SPARE GATES
set used 0
foreach gate $eco_gates {
    lassign $gate lane role name cluster connections
    set inst [eco_inst $name]
    $inst setDoNotTouch 0
    foreach {pin net_name} $connections {
        eco_connect $inst $pin [eco_net $net_name]
    }
    # Spare flops are left free of dont_touch, as they were built
    if {![string match *flop* $name]} {
        $inst setDoNotTouch 1
    }
    incr used
}

# LOADS MOVED BEHIND A SPARE
foreach move $eco_moves {
    lassign $move old_name new_name loads
    set new [eco_net $new_name]
    eco_net $old_name
    foreach load $loads {
        lassign $load name pin
        eco_connect [eco_inst $name] $pin $new
    }
}

# REVISION 0x03
# The two ties of bit 0 swap nets: the tie-high takes the read logic's net, and the tie-low the idle net, so
# that both ties keep a connection as in release 1.3.
set high [eco_inst {u_ahb.u_revision.g_bit[0].u_high}]
set low [eco_inst {u_ahb.u_revision.g_bit[0].u_low}]
set revision [[$low findITerm L] getNet]
set idle [[$high findITerm H] getNet]
if {$revision eq "NULL" || [llength [$revision getITerms]] < 2} {
    error "ECO: revision bit 0 does not read its tie-low"
}
if {$idle eq "NULL"} {
    error "ECO: the tie-high of revision bit 0 has no idle net"
}
foreach inst [list $high $low] {
    $inst setDoNotTouch 0
}
dict set touched [$revision getName] $revision
dict set touched [$idle getName] $idle
[$low findITerm L] disconnect
[$high findITerm H] disconnect
[$high findITerm H] connect $revision
[$low findITerm L] connect $idle
foreach inst [list $high $low] {
    $inst setDoNotTouch 1
}

# Every input of a connected spare must now have a driver
foreach gate $eco_gates {
    set inst [eco_inst [lindex $gate 2]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "ECO: [$inst getName] [[$iterm getMTerm] getName] is open"
        }
        set driven 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driven 1
            }
        }
        if {!$driven && [llength [$net getBTerms]] == 0} {
            error "ECO: [$inst getName] [[$iterm getMTerm] getName] is on [$net getName], which nothing drives"
        }
    }
}

# ROUTING OF THE TOUCHED NETS
set rerouted [open $env(FLOW_OUT).rerouted w]
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $rerouted $name
}
close $rerouted
puts "ECO: $used spare cells connected, [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $env(FLOW_OUT)_drc.rpt
check_placement
require_supplies

# RESULTS
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v

# REPORTS
extract_wires
reread_budgets extracted
source flow/top/report.tcl
report_worst_slack -min
report_port_registers
set ::block_latency [read_block_latency $env(TILE_LATENCY)]
report_tile_registers
report_check_types -max_slew -max_capacitance -max_fanout -violators
