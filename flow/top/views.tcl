source flow/lib/checks.tcl
source flow/lib/parasitics.tcl

# One corner is loaded, the tile's view of that corner with the cells, so that the view holds that corner's
# delays alone.
foreach lib $env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $env(FLOW_DB)
# The kit's via resistances, which the technology LEF lacks, as the sign-off's extraction takes them.
source $env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $env(FLOW_SDC)
extract_wires
reread_budgets extracted

set corner $env(FLOW_CORNER)
puts [format "Views: mean clock latency of the registers at %s, %.2f ps" $corner [mean_clock_arrival clk_core]]
write_timing_model -library_name rxdsp_top_$corner -cell_name rxdsp_top $env(FLOW_OUT)_$corner.lib

# The abstract blocks M1 to M7 over the whole block; M8 and M9 hold the supply pins for the chip's grid.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $env(FLOW_OUT).lef
}
