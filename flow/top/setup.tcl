foreach script [glob flow/lib/*.tcl] {
    source $script
}

# LIBRARIES
# From the clock tree on, setup is repaired at the slow corner and hold at the fast one, each with the
# tile's own view of that corner.
if {[info exists ::both_corners]} {
    define_corners slow fast
    foreach lib [concat $env(LIBS_SS) $env(TILE_LIB)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $env(LIBS_FF) $env(TILE_LIB_FAST)] {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib [concat $env(LIBS_SS) $env(TILE_LIB)] {
        read_liberty $lib
    }
}

# DESIGN
if {[info exists env(FLOW_DB)]} {
    read_db $env(FLOW_DB)

    # Signals route on M2 to M7, and over the tiles on M6 and M7 alone. The clock keeps to M4 to M7.
    set_routing_layers -signal M2-M7 -clock M4-M7
} else {
    read_lef $env(TECH_LEF)
    foreach lef $env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $env(TILE_LEF)
    read_verilog $env(FLOW_NETLIST)
    link_design rxdsp_top
}

# CONSTRAINTS
read_constraints $env(FLOW_SDC)
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use $env(DONT_USE)

# The kit gives M8 and M9 no resistance, which stops the analysis of the grid; these are the values of its
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimates follow the extraction rules, so that they foretell the routed wires.
set_extraction_rules_file $env(PLATFORM_DIR)/rcx_patterns.rules

# LOCKUP LATCHES
# The target of the lockup latches' branch, for the rising arrival that the padding procedures read: the
# latches open on the falling edge, which comes later through the branch's buffers than the rising one,
# and their falling edge is to come 30 ps before the given target.
proc lockup_target {target} {
    set half [expr {[get_property [get_clocks clk_core] period] / 2.0}]
    set lag 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^scan_lockup_(\d+)$} [$inst getName] -> chain] || $chain >= 8} continue
        set pin [get_pins [$inst getName]/CLK]
        set lag [expr {$lag + [get_property $pin arrival_max_fall] - $half - [get_property $pin arrival_max_rise]}]
        incr count
    }
    set lag [expr {$lag / $count}]
    puts [format "Clock: the lockup latches' falling edge comes %.1f ps after their rising one" $lag]
    expr {$target - 30.0 - $lag}
}

# PORT BUFFERS
# Ports whose net reaches a cell other than a buffer. Setup repair may take out a port's buffer, and each
# port that switches is to meet a buffer first.
proc unbuffered_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getName] in {clk_core clk_fabric}} continue
        foreach iterm [$net getITerms] {
            if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                lappend ports $bterm
                break
            }
        }
    }
    return $ports
}

# Gives a buffer back to each such port, next to the port.
proc mend_port_buffers {} {
    set mended {}
    foreach bterm [unbuffered_ports] {
        set name [$bterm getName]
        set cell [string map {[ _ ] _} $name]
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_${cell} \
            -net_name port_${cell}_net
        lappend mended $name
    }
    puts "Ports: [llength $mended] given their buffer back: $mended"
}
