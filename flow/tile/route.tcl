set ::both_corners 1
set ::clock_tree_built 1
source flow/tile/setup.tcl

# DETAILED ROUTE
# Signals keep to M2 to M5, and the router reaches the cells' M1 pins from M2.
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $env(FLOW_OUT)_drc.rpt

# REPAIR ON EXTRACTED WIRES
# The port budgets are read again on the routed wires first. The hold margin covers the few picoseconds
# that a tile loses in flat timing. The repair extracts, repairs and routes again.
extract_wires
reread_budgets extracted
unset_case_analysis [get_ports scan_en]
set routed_hold_margin 8
set routed_layers {M2 M5}
source $env(ROUTED_REPAIR_HOOK)

# RESULTS
write_db $env(FLOW_OUT).odb
