source flow/lib/checks.tcl

# One corner is loaded, so that the view holds that corner's delays alone.
foreach lib $env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $env(FLOW_DB)
set ::clock_tree_built 1
read_constraints $env(FLOW_SDC)
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules

set corner $env(FLOW_CORNER)
write_timing_model -library_name rxdsp_tile_$corner -cell_name rxdsp_tile $env(FLOW_OUT)_$corner.lib

# The abstract blocks M1 to M5 over the whole tile, since the top crosses it on M6 and M7 alone.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $env(FLOW_OUT).lef
}
