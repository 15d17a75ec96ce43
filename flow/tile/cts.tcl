set ::both_corners 1
source flow/tile/setup.tcl

# CLOCK TREE
# The skew bound keeps the tree builder from spending skew on timing, since the port registers must stay
# near the mean arrival that the port budgets count from.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -max_skew 20
report_cts

# Every clock gate drives its registers through a tree of its own.
buffer_gated_clocks BUFx4f_ASAP7_75t_L

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_constraints $env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew

# REPAIR
# scan_en is freed so that the scan shift paths get hold repair as well. The hold margin covers what
# extraction takes from the estimate, and the few picoseconds that a tile loses in flat timing.
unset_case_analysis [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin 20
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
source flow/tile/report.tcl

# RESULTS
write_db $env(FLOW_OUT).odb
