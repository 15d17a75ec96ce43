source flow/top/setup.tcl

report_scan_chains 9 [strip_tiles]
