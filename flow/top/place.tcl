source flow/top/setup.tcl

# REPAIR
# scan_en is held at 0 in the functional mode, and it still needs a tree of buffers for shift.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup

# DETAILED PLACEMENT
regroup_by_location
detailed_placement
improve_placement

# REPAIR AFTER LEGALIZATION
estimate_parasitics -placement
repair_timing -setup
mend_port_buffers
regroup_by_location
detailed_placement
check_placement
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
source flow/top/report.tcl

# RESULTS
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v
