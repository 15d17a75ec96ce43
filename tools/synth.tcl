# Settings come from the environment, set by tools.mk.
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# SOURCES
set blackboxes [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : {}}]
set options {}
foreach box $blackboxes {
    lappend options -blackbox $box
}
set files {}
foreach line [split [string trim [read [open $env(SYNTH_FILELIST)]]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend files $line
}
read_rtl -top $top {*}$options {*}$files

# Registers pair by name with the RTL, and constant or equal ones stay, so that the sign-off's RTL check and
# the equivalence check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules kept apart give their cells names that begin with the instance path, so that the layout finds
# them by query.
set keep [expr {[info exists env(SYNTH_KEEP)] ? $env(SYNTH_KEEP) : {}}]
if {[llength $keep] > 0} {
    set_keep_hierarchy $keep
}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt

write_netlist -flat -paths $out/synth.v
write_register_record $out/synth_registers.tsv
