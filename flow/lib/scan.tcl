# Scan twin of a plain flop master (DFFHQNxN to SDFHxN of the same flavour), or nothing.
proc scan_twin {master} {
    set name [$master getName]
    if {![regsub {^DFFHQNx(\d+)_} $name {SDFHx\1_} twin]} {
        return {}
    }
    [ord::get_db] findMaster $twin
}

# Area in square microns that the scan swap will add.
proc scan_area_growth {} {
    set growth 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin $master]
        if {$twin ne {}} {
            set growth [expr {$growth + [master_area $twin] - [master_area $master]}]
        }
    }
    return $growth
}

proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Cell area of the netlist in square microns, physical-only cells left out.
proc netlist_cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isPhysicalOnly] || [[$inst getMaster] getType] ne "CORE"} continue
        set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    return $area
}

# Replaces every plain flop by its scan twin under the same name, with scan enable on the given net and
# scan input left open until stitching.
proc swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set enable [$block findNet $scan_enable]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq {}} continue
        set name [$inst getName]
        set scan [odb::dbInst_create $block $twin "${name}__scan"]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        $scan rename $name
        incr count
    }
    puts "Scan: $count flops swapped to their scan twins"
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Removes a net that nothing reads, with its driver, and so on back through the driver's inputs.
proc sweep_unread_net {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne {}} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        sweep_unread_net $input
    }
}

# Frees an output port from the constant that synthesis tied to it, and returns the port's new net.
proc free_output_port {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL"} {
        sweep_unread_net $old
    }
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
    return $net
}

# Stitches all scan flops into chains by location. The flops are cut into horizontal bands of equal count,
# one for each chain, and each band is walked from west to east in narrow columns that alternate up and down.
# Each chain ends in a lockup latch on the last flop's clock. A flop whose name fits avoid_last (a
# synchronizer's first stage) is never the last of a chain.
proc stitch_scan_chains {chains scan_in scan_out lockup column avoid_last} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [inst_centre $inst] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    set width [ord::microns_to_dbu $column]
    set lockup_master [[ord::get_db] findMaster $lockup]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set band {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop inst x y
            set slot [expr {$x / $width}]
            lappend band [list $inst $slot [expr {$slot % 2 ? -$y : $y}]]
        }
        set band [lsort -integer -index 1 [lsort -integer -index 2 $band]]
        set order [lmap flop $band { lindex $flop 0 }]

        if {[string match $avoid_last [[lindex $order end] getName]]} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        }

        set previous [[$block findBTerm "$scan_in\[$chain\]"] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]__chain"]
                [$inst findITerm QN] connect $previous
            }
        }

        set tail [lindex $order end]
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
        [$latch findITerm Q] connect [free_output_port "$scan_out\[$chain\]"]
        lassign [inst_centre $tail] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        puts "Scan: chain $chain holds [llength $order] flops, from [[lindex $order 0] getName] to [$tail getName]"
    }
}
