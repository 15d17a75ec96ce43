source flow/tile/setup.tcl

# GLOBAL PLACEMENT
# A denser placement than 1.0's leaves the routed tile fewer misses for the ECO stage at 800 ps.
global_placement -timing_driven -density 0.80

# SCAN CHAINS
# Synchronizer wrappers name their first stage u_first.
stitch_scan_chains 8 scan_in scan_out DLLx1_ASAP7_75t_L 2.0 *u_first

# PORT BUFFERS
buffer_ports -inputs -outputs
global_placement -timing_driven -incremental -density 0.80
require_supplies

# RESULTS
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v
