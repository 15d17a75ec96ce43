# Extracts the routed wires with the kit's rules and hands them to the timer. The extraction reaches the
# timer only by way of a SPEF file, which is written beside the stage's results and read back here; without
# that step the timer would go on without wires.
proc extract_wires {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef $::env(FLOW_OUT).wires.spef
    write_spef $spef
    read_spef $spef
}

# The port budgets count from the mean clock arrival of the registers, which the constraints work out when
# they are read. They are read again once the timer has wires, so that the reference register is the one
# nearest the mean on those wires, and the wires are then given again, since the timer times a load that is
# set after its wires wrongly. Case analysis that a stage has taken off must be taken off again after this.
proc reread_budgets {wires} {
    read_constraints $::env(FLOW_SDC)
    switch -- $wires {
        placement { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        extracted { read_spef $::env(FLOW_OUT).wires.spef }
        default { error "reread_budgets: no wires named $wires" }
    }
}
