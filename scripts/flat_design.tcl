# LIBRARIES AND NETLISTS
# The top, when given, is linked with the tile's own routed netlist, so that every register of the sixteen
# copies is timed. Without a tile netlist the tiles are blocks, timed by the view among the libraries.
foreach library $env(DESIGN_LIBERTY) {
    read_liberty $library
}
if {$env(DESIGN_TILE_NETLIST) ne ""} {
    read_verilog $env(DESIGN_TILE_NETLIST)
}
if {$env(DESIGN_TOP_NETLIST) ne ""} {
    read_verilog $env(DESIGN_TOP_NETLIST)
    link_design rxdsp_top
    set tiles [get_cells -filter "ref_name == rxdsp_tile" *]
} else {
    link_design rxdsp_tile
    set tiles {}
}
puts "DESIGN tiles [llength $tiles]"

# PARASITICS
if {$env(DESIGN_TOP_NETLIST) ne ""} {
    read_spef $env(DESIGN_TOP_SPEF)
    if {$env(DESIGN_TILE_SPEF) ne ""} {
        foreach tile $tiles {
            read_spef -path [get_full_name $tile] $env(DESIGN_TILE_SPEF)
        }
    }
} else {
    read_spef $env(DESIGN_TILE_SPEF)
}

# Drivers of nets without loads have no wires and need no parasitics. The report escapes the brackets of
# instance names only in some levels, so they are escaped afresh for the lookup. A driver that can't be found
# counts as loaded, and an output left unconnected has no loads.
proc load_count {name} {
    set slash [string last / $name]
    if {$slash < 0} {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            return -1
        }
        return [llength [get_pins -quiet -of_objects $net]]
    }
    set instance [string map {\\[ [ \\] ]} [string range $name 0 [expr {$slash - 1}]]]
    set instance [string map {[ \\[ ] \\]} $instance]
    set pin [sta::find_pin $instance/[string range $name [expr {$slash + 1}] end]]
    if {$pin eq "NULL"} {
        return -1
    }
    if {[$pin net] eq "NULL"} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects [$pin net]]] - 1 + [llength [get_ports -quiet -of_objects [$pin net]]]}
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    incr unannotated
    if {[load_count $name] != 0} {
        incr loaded
        puts "DESIGN unannotated $name"
    }
}
puts "DESIGN unannotated_drivers $unannotated loaded $loaded"

# CONSTRAINTS
# The layout has its clock tree, so the port budgets are read against the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $env(DESIGN_SDC)
set_propagated_clock [all_clocks]
