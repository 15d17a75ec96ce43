source flow/lib/checks.tcl

# One corner is loaded, so that the view holds that corner's delays alone.
foreach lib $env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $env(FLOW_DB)
read_constraints $env(FLOW_SDC)
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $env(FLOW_CORNER)
write_timing_model -library_name rxdsp_tile_$corner -cell_name rxdsp_tile $env(FLOW_OUT)_$corner.lib

# The abstract blocks M1 to M5 over the whole tile, since the top crosses it on M6 and M7 alone.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $env(FLOW_OUT).lef
}
