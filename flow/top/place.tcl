source flow/top/setup.tcl

# PORT BUFFERS
# The ADC buffers land in the south band under their pins, the link buffers in the north band.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.70

# REPAIR
# scan_en is held at 0 in the functional mode, and it still needs a tree of buffers for shift.
estimate_parasitics -placement
repair_design -case_ports

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
source flow/top/report.tcl

# RESULTS
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v
