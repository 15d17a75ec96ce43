source flow/tile/setup.tcl

report_scan_chains 8 {}
