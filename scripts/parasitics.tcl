# LAYOUT
foreach lef $env(PARASITICS_LEFS) {
    read_lef $lef
}
read_def $env(PARASITICS_DEF)
set block [ord::get_db_block]

# NAMES
# The router names a clock buffer and its output net alike. A parasitic reader then takes the net's inner
# nodes for pins of the buffer and drops them, so such nets get a suffix in this copy.
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $instances $name] && ![$net isSpecial]} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "PARASITICS renamed $renamed nets"

# EXTRACTION
# The technology LEF gives no via resistance, so the kit's own values are set ahead of extraction, in
# the units of its Liberty files.
read_liberty $env(PARASITICS_LIBERTY)
source $env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules

# NETLIST AND PARASITICS
# Both come from this one database, so that they name the same nets.
write_verilog -remove_cells $env(PARASITICS_PHYSICAL) $env(PARASITICS_NETLIST)
write_spef $env(PARASITICS_SPEF)
puts "PARASITICS [llength [$block getNets]] nets"
