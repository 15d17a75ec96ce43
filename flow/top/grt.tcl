set ::both_corners 1
set ::clock_tree_built 1
source flow/top/setup.tcl
unset_case_analysis [get_ports scan_en]

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.15
global_route -verbose -congestion_iterations 100 -congestion_report_file $env(FLOW_OUT)_congestion.rpt
estimate_parasitics -global_routing
reread_budgets global_routing
unset_case_analysis [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_port_registers

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 4 -hold_missed_only
mend_port_buffers
regroup_by_location
detailed_placement
global_route -end_incremental -congestion_report_file $env(FLOW_OUT)_congestion.rpt
check_placement

# REPORTS
reread_budgets global_routing
source flow/top/report.tcl
report_worst_slack -min
report_port_registers
report_check_types -max_slew -max_capacitance -max_fanout -violators

# RESULTS
write_db $env(FLOW_OUT).odb
