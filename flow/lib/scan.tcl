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

# Connects the scan inputs of the given flops in series from a net, and returns the net of the last
# flop's output.
proc chain_through {previous flops} {
    set block [ord::get_db_block]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]__chain"]
            [$inst findITerm QN] connect $previous
        }
    }
    return $previous
}

# Adds a lockup latch from a net, on the clock of the given flop and placed at it. The latch is open while
# the clock is low, so the next element sees the data half a cycle later.
proc add_lockup {name master data flop} {
    set latch [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    [$latch findITerm D] connect $data
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    lassign [inst_centre $flop] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $latch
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

        set input [[$block findBTerm "$scan_in\[$chain\]"] getNet]
        set output [chain_through $input $order]
        set tail [lindex $order end]
        set latch [add_lockup "scan_lockup_$chain" $lockup $output $tail]
        [$latch findITerm Q] connect [free_output_port "$scan_out\[$chain\]"]
        puts "Scan: chain $chain holds [llength $order] flops, from [[lindex $order 0] getName] to [$tail getName]"
    }
}

# Name of the clock port that reaches a flop's clock pin through clock gates and buffers.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [[$net getFirstOutput] getInst]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# Scan units of one clock with the location of each: a plain flop, or a synchronizer's two stages in their
# order, so that a first stage only ever feeds its own second stage.
proc scan_units {clock} {
    set block [ord::get_db_block]
    set units {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_source $inst] ne $clock} continue
        set name [$inst getName]
        if {[string match *u_second $name]} continue
        set unit [list $inst]
        if {[string match *u_first $name]} {
            lappend unit [$block findInst [regsub {u_first$} $name u_second]]
        }
        lassign [inst_centre $inst] x y
        lappend units [list $unit $x $y]
    }
    return $units
}

# Units cut into bands of equal count by height, from south to north, each band in order of x.
proc unit_bands {units count} {
    set units [lsort -integer -index 2 $units]
    set total [llength $units]
    set bands {}
    for {set band 0} {$band < $count} {incr band} {
        set members [lrange $units [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
        lappend bands [lsort -integer -index 1 $members]
    }
    return $bands
}

proc unit_flops {units} {
    concat {*}[lmap unit $units { lindex $unit 0 }]
}

# Stitches the top's own flops around the tiles' chains. Core chain n runs from its scan input through a
# head of top flops, a lockup latch and the tiles from the first to the last, then through a tail of top
# flops to a lockup latch at its scan output. The western half of the core flops makes the heads and the
# eastern half the tails. Each half is cut into two bands a chain, walked away from the tiles' ends along
# one and back along the other. The fabric flops make a chain of their own, walked in columns.
# The core flops hang on one balanced tree whose first cells are the lane gates, which scan_en opens in
# shift, so a chain needs no lockup between gated and free branches of that tree.
proc stitch_strip_chains {tiles chains scan_in scan_out fabric_chain lockup column} {
    set block [ord::get_db_block]
    set core [lsort -integer -index 1 [scan_units clk_core]]
    set half [expr {[llength $core] / 2}]
    set heads [unit_bands [lrange $core 0 [expr {$half - 1}]] [expr {2 * $chains}]]
    set tails [unit_bands [lrange $core $half end] [expr {2 * $chains}]]
    set first_tile [lindex $tiles 0]
    set last_tile [lindex $tiles end]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set head [concat [unit_flops [lindex $heads [expr {2 * $chain}]]] \
            [unit_flops [lreverse [lindex $heads [expr {2 * $chain + 1}]]]]]
        set tail [concat [unit_flops [lreverse [lindex $tails [expr {2 * $chain}]]]] \
            [unit_flops [lindex $tails [expr {2 * $chain + 1}]]]]

        set tile_input [$first_tile findITerm "scan_in\[$chain\]"]
        set input [$tile_input getNet]
        $tile_input disconnect
        set output [chain_through $input $head]
        set latch [add_lockup "scan_lockup_head_$chain" $lockup $output [lindex $head end]]
        set net [odb::dbNet_create $block "scan_head_$chain"]
        [$latch findITerm Q] connect $net
        $tile_input connect $net

        set tile_output [$last_tile findITerm "scan_out\[$chain\]"]
        set output [$tile_output getNet]
        $tile_output disconnect
        set net [odb::dbNet_create $block "scan_tail_$chain"]
        $tile_output connect $net
        set net [chain_through $net $tail]
        set latch [add_lockup "scan_lockup_$chain" $lockup $net [lindex $tail end]]
        [$latch findITerm Q] connect $output

        puts "Scan: chain $chain holds [llength $head] top flops ahead of the tiles and [llength $tail] after them"
    }

    set width [ord::microns_to_dbu $column]
    set fabric {}
    foreach unit [scan_units clk_fabric] {
        lassign $unit flops x y
        set slot [expr {$x / $width}]
        lappend fabric [list $flops $slot [expr {$slot % 2 ? -$y : $y}]]
    }
    set fabric [unit_flops [lsort -integer -index 1 [lsort -integer -index 2 $fabric]]]
    set input [$block findBTerm "$scan_in\[$fabric_chain\]"]
    if {[$input getNet] eq "NULL"} {
        $input connect [odb::dbNet_create $block "$scan_in\[$fabric_chain\]"]
    }
    set net [chain_through [$input getNet] $fabric]
    set latch [add_lockup "scan_lockup_$fabric_chain" $lockup $net [lindex $fabric end]]
    [$latch findITerm Q] connect [free_output_port "$scan_out\[$fabric_chain\]"]
    puts "Scan: chain $fabric_chain holds [llength $fabric] fabric flops"
}

# The next element of a scan chain from a net: a flop's scan input, a lockup latch, a block's scan input or
# a scan output port, found through buffers and inverter pairs that repair may have put on the way.
proc next_scan_element {start} {
    set found {}
    set nets [list $start]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list block $inst $pin]
            } elseif {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list lockup $inst]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan chain at net [$start getName] leads to [llength $found] elements"
    }
    lindex $found 0
}

# Follows a chain from its scan input port to a port and returns its elements in order: flops and lockup
# latches by name, and blocks as the block's name with the chain's pin.
proc trace_scan_chain {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set elements {}
    while 1 {
        set element [next_scan_element $net]
        switch [lindex $element 0] {
            port {
                lappend elements [list port [lindex $element 1]]
                return $elements
            }
            block {
                lassign $element kind inst pin
                lappend elements [list block [$inst getName] $pin]
                set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
            }
            flop {
                set inst [lindex $element 1]
                lappend elements [list flop [$inst getName] [clock_source $inst]]
                set net [[$inst findITerm QN] getNet]
            }
            lockup {
                set inst [lindex $element 1]
                lappend elements [list lockup [$inst getName] [clock_source $inst]]
                set net [[$inst findITerm Q] getNet]
            }
        }
        if {$net eq "NULL"} {
            error "scan chain from $port breaks after [lindex $elements end 1]"
        }
    }
}

proc chain_members {elements kind} {
    set names {}
    foreach element $elements {
        if {[lindex $element 0] eq $kind} {
            lappend names [lindex $element 1]
        }
    }
    return $names
}

# Traces every chain from its scan input and checks it: it ends at its own scan output behind a lockup
# latch, keeps to one clock, passes the blocks in the given order, never ends on a synchronizer's first
# stage and takes each synchronizer's stages in order. Every scan flop lies on exactly one chain.
proc report_scan_chains {chains blocks} {
    set block [ord::get_db_block]
    set seen {}
    set faults {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set elements [trace_scan_chain "scan_in\[$chain\]"]
        set flops [chain_members $elements flop]
        set passed [chain_members $elements block]
        set clocks {}
        foreach element $elements {
            if {[lindex $element 0] in {flop lockup}} {
                lappend clocks [lindex $element 2]
            }
        }
        set clocks [lsort -unique $clocks]

        if {[lindex $elements end 1] ne "scan_out\[$chain\]"} {
            lappend faults "chain $chain ends at [lindex $elements end 1]"
        }
        if {[lindex $elements end-1 0] ne "lockup"} {
            lappend faults "chain $chain does not end in a lockup latch"
        }
        if {[llength $clocks] != 1} {
            lappend faults "chain $chain has flops on [join $clocks {, }]"
        }
        if {[llength $passed] > 0 && $passed ne [lmap inst $blocks { $inst getName }]} {
            lappend faults "chain $chain passes the blocks out of order"
        }
        if {[string match *u_first [lindex $flops end]]} {
            lappend faults "chain $chain ends on the synchronizer stage [lindex $flops end]"
        }
        for {set i 0} {$i < [llength $flops]} {incr i} {
            set flop [lindex $flops $i]
            if {[string match *u_first $flop] && [lindex $flops $i+1] ne [regsub {u_first$} $flop u_second]} {
                lappend faults "chain $chain leaves $flop for another flop than its second stage"
            }
            if {[dict exists $seen $flop]} {
                lappend faults "$flop lies on chains [dict get $seen $flop] and $chain"
            }
            dict set seen $flop $chain
        }

        set line [format "Chain %d: %s, %d flops" $chain [join $clocks {, }] [llength $flops]]
        if {[llength $passed] > 0} {
            set ahead [llength [chain_members [lrange $elements 0 [lsearch -index 0 $elements block]] flop]]
            append line [format " (%d ahead of the blocks, %d after), %d blocks" $ahead \
                [expr {[llength $flops] - $ahead}] [llength $passed]]
        }
        puts [format "%s, %d lockup latches, from %s to %s" $line [llength [chain_members $elements lockup]] \
            [string map {\\ {}} [lindex $flops 0]] [string map {\\ {}} [lindex $flops end]]]
    }

    set unchained 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
            incr unchained
        }
    }
    if {$unchained > 0} {
        lappend faults "$unchained scan flops lie on no chain"
    }
    foreach fault $faults {
        puts "Fault: $fault"
    }
    if {[llength $faults] > 0} {
        error "[llength $faults] scan chain faults"
    }
    puts "Chains: all [dict size $seen] scan flops on $chains chains, every check met"
}
