# Timing repair on extracted wires by the place-and-route tool's own command, which extracts, repairs,
# routes again and takes back a round that loses. The layout script sets the hold margin and the routing
# layers before it sources this hook.
repair_routed_timing -hold_margin $::routed_hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact] \
    -route_args [list -bottom_routing_layer [lindex $::routed_layers 0] -top_routing_layer [lindex $::routed_layers 1]]
