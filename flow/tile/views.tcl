source flow/lib/checks.tcl
source flow/lib/parasitics.tcl

# One corner is loaded, so that the view holds that corner's delays alone.
foreach lib $env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $env(FLOW_DB)
# The kit's via resistances, which the technology LEF lacks, as the sign-off's extraction takes them.
source $env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $env(FLOW_SDC)
extract_wires

set corner $env(FLOW_CORNER)

# The tile's port budgets count from the mean clock arrival of its registers, and so do the arcs of its
# timing view. The top sets its own registers to the tile's clock pin plus this latency, so that both
# levels' registers share one mean arrival when they are timed flat.
set latency [mean_clock_arrival clk_core]
set file [open $env(FLOW_OUT)_$corner.latency w]
puts $file [format "%.2f" $latency]
close $file
puts [format "Views: mean clock latency of the registers at %s, %.2f ps" $corner $latency]

write_timing_model -library_name rxdsp_tile_$corner -cell_name rxdsp_tile $env(FLOW_OUT)_$corner.lib

# The abstract blocks M1 to M5 over the whole tile, since the top crosses it on M6 and M7 alone.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $env(FLOW_OUT).lef
}
