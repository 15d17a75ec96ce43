set ::clock_tree_built 1
source flow/top/setup.tcl

# REVISION 0x03
# A metal-only revision as the plan describes it: bit 0 of the revision byte moves from its tie-low to the
# tie-high beside it, and only that net is routed again. Every cell and every filler stays in its place.
set block [ord::get_db_block]
set high [$block findInst {u_ahb.u_revision.g_bit\[0\].u_high}]
set low [$block findInst {u_ahb.u_revision.g_bit\[0\].u_low}]
if {$high eq "NULL" || $low eq "NULL"} {
    error "Revision: the ties of bit 0 are missing"
}
set net [[$low findITerm L] getNet]
if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    error "Revision: bit 0 does not read its tie-low"
}
set idle [[$high findITerm H] getNet]

global_route -start_incremental
foreach inst [list $high $low] {
    $inst setDoNotTouch 0
}
[$low findITerm L] disconnect
if {$idle ne "NULL"} {
    [$high findITerm H] disconnect
    odb::dbNet_destroy $idle
}
[$high findITerm H] connect $net
foreach inst [list $high $low] {
    $inst setDoNotTouch 1
}
if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
}
puts "Revision: bit 0 moved from [$low getName] to [$high getName] on net [$net getName]"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $env(FLOW_OUT)_drc.rpt

# RESULTS
write_def $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v
