set ::both_corners 1
set ::clock_tree_built 1
source flow/top/setup.tcl

# HOLD ON EXTRACTED WIRES
# The repair of the route stage reads hold in its own way, and a fresh session on full extraction can
# still find a few scan shift paths a few picoseconds short. A buffer goes ahead of each such pin. The
# margin of 12 ps is kept above the route stage's 4 ps, since a buffer goes only where setup has 50 ps to
# spare, and the sign-off picks its own reference register for the port budgets.
unset_case_analysis [get_ports scan_en]
set_global_routing_layer_adjustment M2-M7 0.15
mend_hold 12.0 BUFx2_ASAP7_75t_L {M2 M7} scan_en
set_case_analysis 0 [get_ports scan_en]

# PORT BUFFERS
# The routed repair may have taken out a port's buffer, which the layout can no longer take back here.
if {[llength [unbuffered_ports]] > 0} {
    error "Ports: [llength [unbuffered_ports]] meet logic with no buffer: [lmap bterm [unbuffered_ports] { $bterm getName }]"
}

# FILL
# Plain fillers, since decap cells put in after routing can crowd the wires. Each gap takes the fillers of
# its neighbours' threshold flavour.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# RESULTS
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v

# REPORTS
extract_wires
reread_budgets extracted
source flow/top/report.tcl
report_worst_slack -min
report_port_registers
set ::block_latency [read_block_latency $env(TILE_LATENCY)]
report_tile_registers
report_check_types -max_slew -max_capacitance -max_fanout -violators
