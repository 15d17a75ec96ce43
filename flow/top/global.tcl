source flow/top/setup.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.70

# SCAN CHAINS
stitch_strip_chains [strip_tiles] 8 scan_in scan_out 8 DLLx1_ASAP7_75t_L 2.0

# PORT BUFFERS
# The ADC buffers land in the south band under their pins, the link buffers in the north band.
buffer_ports -inputs -outputs
global_placement -timing_driven -incremental -density 0.70
require_supplies

# RESULTS
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v
