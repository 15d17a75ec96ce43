# AREA AND CELLS
report_design_area
report_cell_mix

# TIMING
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout}

# The DFE loop runs from each subchannel's decision register through four selects back into it.
report_loop_slack dfe u_dfe.decision\[*
