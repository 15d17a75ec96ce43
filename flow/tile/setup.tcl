foreach script [glob flow/lib/*.tcl] {
    source $script
}

# LIBRARIES
# From the clock tree on, setup is repaired at the slow corner and hold at the fast one.
if {[info exists ::both_corners]} {
    define_corners slow fast
    foreach lib $env(LIBS_SS) {
        read_liberty -corner slow $lib
    }
    foreach lib $env(LIBS_FF) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $env(LIBS_SS) {
        read_liberty $lib
    }
}

# DESIGN
if {[info exists env(FLOW_DB)]} {
    read_db $env(FLOW_DB)

    # The tile routes on M2 to M5, and M1 is left to the cells' own pins. The clock keeps to M4 and M5.
    set_routing_layers -signal M2-M5 -clock M4-M5
} else {
    read_lef $env(TECH_LEF)
    foreach lef $env(CELL_LEFS) {
        read_lef $lef
    }
    read_verilog $env(FLOW_NETLIST)
    link_design rxdsp_tile
}

# CONSTRAINTS
read_constraints $env(FLOW_SDC)
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use $env(DONT_USE)

# Estimates follow the extraction rules, so that they foretell the routed wires.
set_extraction_rules_file $env(PLATFORM_DIR)/rcx_patterns.rules
