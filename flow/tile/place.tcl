source flow/tile/setup.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.70

# SCAN CHAINS
# Synchronizer wrappers name their first stage u_first.
stitch_scan_chains 8 scan_in scan_out DLLx1_ASAP7_75t_L 2.0 *u_first
global_placement -timing_driven -incremental -density 0.70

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
source flow/tile/report.tcl

# RESULTS
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v
