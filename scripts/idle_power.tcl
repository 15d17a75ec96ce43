source [file join [file dirname [info script]] flat_design.tcl]

# ACTIVITY
# The listed pins are counted, since the summary line of the annotation report can undercount.
read_vcd -scope $env(POWER_SCOPE) $env(POWER_VCD)
with_output_to_variable annotation { report_activity_annotation -report_unannotated }
set listed 0
foreach line [split $annotation \n] {
    if {[string trim $line] ne "" && ![regexp {^(vcd|saif|input|unannotated)\s+\d+} $line]
        && ![string match "*pins:*" $line]} {
        incr listed
    }
}
puts $annotation
puts "POWER unannotated_pins $listed"

# POWER
report_power -digits 6
puts "POWER done"
