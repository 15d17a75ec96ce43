# Gives one buffer to each clock gate that still drives registers straight, since the tree builder may
# leave a small gated branch without a tree.
proc buffer_gated_clocks {buffer} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set buffered 0
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        set straight 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set straight 1
            }
        }
        if {!$straight} continue
        set name [string map {\\ {}} [$gate getName]]
        insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name ${name}_tree -net_name ${name}_tree_net
        incr buffered
    }
    puts "Clock gates: [llength $gates], of which $buffered drove registers straight and got a buffer"
}

# Places a clock buffer driven by a net, and returns the new net that it drives. Nets and instances keep
# apart names, since a netlist holds both in one name space.
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

# One node of a balanced binary trunk along a row: a buffer at the centre of its span drives the nodes at
# the centres of the two halves, each through repeaters that cut the wire into equal pieces no longer than
# the given length. Returns the nets of the leaves, from west to east.
proc trunk_node {input x span level levels y master piece index} {
    set net [clock_buffer "clock_trunk_${level}_$index" $master $x $y $input]
    if {$level == $levels} {
        return [list $net]
    }
    set reach [expr {$span / 4.0}]
    set pieces [expr {max(1, int(ceil($reach / $piece - 0.05)))}]
    set leaves {}
    foreach side {-1 1} half {0 1} {
        set branch $net
        for {set i 1} {$i < $pieces} {incr i} {
            set branch [clock_buffer "clock_trunk_${level}_${index}_${half}_$i" $master \
                [expr {$x + $side * $reach * $i / $pieces}] $y $branch]
        }
        lappend leaves {*}[trunk_node $branch [expr {$x + $side * $reach}] [expr {$span / 2.0}] \
            [expr {$level + 1}] $levels $y $master $piece [expr {2 * $index + $half}]]
    }
    return $leaves
}

# Register clock pins below a net, through the buffers and inverters of a tree.
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[tree_sinks [$output getNet]]
                }
            }
        } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Mean late arrival of the clock at the given register pins. A hardened block's clock pin counts with the
# mean latency of its registers (::block_latency) added, and is left out where that is not known.
proc mean_arrival {iterms} {
    set total 0.0
    set count 0
    foreach iterm $iterms {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            if {![info exists ::block_latency]} continue
            set arrival [expr {$arrival + $::block_latency}]
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    expr {$count ? $total / $count : 0.0}
}

# Delays the branch that a net drives with buffers after its driver, one at a time, until its registers'
# mean arrival is within half a buffer of the target. Until the first buffer shows its own delay, a buffer
# counts as 15 ps, about that of the padding buffer at the slow corner.
proc pad_branch {net target buffer name} {
    set arrival [mean_arrival [tree_sinks $net]]
    set step 15.0
    set added 0
    while {$added < 40 && $target - $arrival > $step / 2} {
        insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name ${name}_$added -net_name ${name}_net_$added
        estimate_parasitics -placement
        set later [mean_arrival [tree_sinks $net]]
        set step [expr {$later - $arrival}]
        set arrival $later
        incr added
    }
    puts [format "Clock: %s padded with %d buffers, %.1f ps from the target" $name $added [expr {$target - $arrival}]]
}

# Late arrival of the clock at the output of each given buffer, as its spread and the figures in order.
proc report_buffer_arrivals {label names} {
    set arrivals [lmap name $names { get_property [get_pins $name/Y] arrival_max_rise }]
    puts [format "Clock: %s from %.1f to %.1f ps: %s" $label [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] [join [lmap arrival $arrivals { format %.1f $arrival }]]]
}

# Clock pins of the registers that drive or take the strip's link ports.
proc port_register_pins {} {
    set iterms {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match *u_deskew.link_data* $name] || [string match u_standby.link_valid* $name] ||
            [string match u_standby.standby_ack* $name]} {
            lappend iterms [$inst findITerm CLK]
        }
    }
    return $iterms
}

# Spread of the clock's late arrival at the registers that drive or take the strip's link ports.
proc report_port_registers {} {
    set iterms [port_register_pins]
    set mean [mean_arrival $iterms]
    set low 1e9
    set high -1e9
    foreach iterm $iterms {
        set arrival [mean_arrival [list $iterm]]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    puts [format "Port registers: %d, late arrival %.1f ps on average, %.1f to %+.1f ps from it" \
        [llength $iterms] $mean [expr {$low - $mean}] [expr {$high - $mean}]]
}

# The padding buffers after a branch's driver, nearest first.
proc padding_chain {driver} {
    set chain {}
    set net [$driver getNet]
    while 1 {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match clock_*_delay_* [$inst getName]]} break
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    return $chain
}

# Mean arrival of a branch's registers, and the delay of one padding buffer in it, on the timer's present
# parasitics.
proc branch_timing {driver} {
    set chain [padding_chain $driver]
    set arrival [mean_arrival [tree_sinks [$driver getNet]]]
    if {[llength $chain] == 0} {
        return [list $arrival 0.0 0]
    }
    set first [get_property [get_pins "[[lindex $chain 0] getName]/A"] arrival_max_rise]
    set last [get_property [get_pins "[[lindex $chain end] getName]/Y"] arrival_max_rise]
    list $arrival [expr {($last - $first) / [llength $chain]}] [llength $chain]
}

# Takes padding buffers out of a branch, nearest the driver first, or adds more, so that its registers
# come within half a buffer of the target. The step is the chain's own delay for each buffer.
proc trim_branch {driver target buffer} {
    lassign [branch_timing $driver] arrival step count
    if {$step <= 0} {
        set step 15.0
    }
    set change [expr {int(round(($arrival - $target) / $step))}]
    set change [expr {min($change, $count)}]
    set chain [padding_chain $driver]
    set net [$driver getNet]
    for {set i 0} {$i < $change} {incr i} {
        set inst [lindex $chain $i]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    set name "[string map {\\ {} [ {} ] {} / _ . _} [[$driver getInst] getName]]_delay"
    for {set i 0} {$i < -$change} {incr i} {
        insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name clock_${name}_$i -net_name clock_${name}_net_$i
    }
    return $change
}

# Mean late arrival of each tile's registers, as its clock pin's arrival plus the tile's latency, against the
# mean of the top's own registers.
proc report_tile_registers {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "rxdsp_tile"} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set mean [expr {$total / $count}]
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend tiles [$inst findITerm clk_core]
        }
    }
    set offsets [lmap iterm $tiles { expr {[mean_arrival [list $iterm]] - $mean} }]
    puts [format "Tile registers: %d tiles, %.1f to %+.1f ps from the mean of the top's %d registers (%.1f ps)" \
        [llength $tiles] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $count $mean]
}

# The mean clock latency of a hardened block's registers, in ps, from the file that its timing views come with.
proc read_block_latency {file} {
    set handle [open $file]
    set text [string trim [read $handle]]
    close $handle
    if {![string is double -strict $text] || $text <= 0} {
        error "Clock: no latency in $file: '$text'"
    }
    return $text
}
