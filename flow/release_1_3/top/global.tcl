source flow/top/setup.tcl
source flow/release_1_3/spares.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.70

# SPARE CELLS
# Two clusters in each lane's region, at the centroids of the western and the eastern half of the lane's
# registers, and four over the central units, at the centroids of their registers cut into four groups
# from west to east. A cluster keeps 0.7 um inside its fence, so that its four rows lie in it.
set block [ord::get_db_block]
set core_clock [[$block findBTerm clk_core] getNet]
set fabric_clock [[$block findBTerm clk_fabric] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set inset_x [ord::microns_to_dbu 3.0]
set inset_y [ord::microns_to_dbu 0.7]
spare_blocked_rows

proc fence_box {name} {
    set region [[ord::get_db_block] findRegion $name]
    if {$region eq "NULL"} {
        error "Spares: no fence $name"
    }
    set box [lindex [$region getBoundaries] 0]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc inside {value low high} {
    expr {min(max($value, $low), $high)}
}

proc gate_net {pattern lane} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set name [string map {\\ {}} [$inst getName]]
        set lane_prefix "lane\[$lane\]."
        if {[string first $lane_prefix $name] == 0 && [string match $pattern [string range $name [string length $lane_prefix] end]]} {
            return [list [[$inst findITerm GCLK] getNet] [$inst getName]]
        }
    }
    error "Spares: no clock gate $pattern in lane $lane"
}

# REVISION CELLS
# Each bit's idle tie has no net, so placement would leave it anywhere. It is set beside the bit's tie in
# use, so that a later revision moves the bit's wire by a cell's width.
set revision_bits 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(u_ahb\.u_revision\.g_bit\\?\[\d+\\?\]\.)u_high$} $name -> bit]} continue
    set high $inst
    set low [$block findInst "${bit}u_low"]
    set net [[$high findITerm H] getNet]
    set used [expr {$net ne "NULL" && [llength [$net getITerms]] > 1 ? $high : $low}]
    lassign [inst_centre $used] x y
    place_spare_cells [list $high $low] $x $y
    incr revision_bits
}
if {$revision_bits != 8} {
    error "Spares: found $revision_bits revision bits, not 8"
}
puts "Spares: the ties of $revision_bits revision bits set side by side"

set lanes [llength [strip_tiles]]
set registers [spare_registers]
set central {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set members {}
    foreach register $registers {
        if {[string first "lane\[$lane\]." [string map {\\ {}} [[lindex $register 0] getName]]] == 0} {
            lappend members $register
        }
    }
    lassign [gate_net u_lane.u_lane_gate* $lane] lane_clock gate_name
    lassign [gate_net u_lane.u_bus_stage.u_bus_gate* $lane] bus_clock
    regexp {^(.*u_lane\.)u_lane_gate} $gate_name -> prefix
    lassign [fence_box lane_$lane] x1 y1 x2 y2

    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    foreach side {w e} group [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] {
        lassign [centroid $group] x y
        set x [inside $x [expr {$x1 + $inset_x}] [expr {$x2 - $inset_x}]]
        set y [inside $y [expr {$y1 + $inset_y}] [expr {$y2 - $inset_y}]]
        add_spare_cluster $prefix lane$lane$side $x $y [list $lane_clock $lane_clock $bus_clock $core_clock] $scan_enable
        puts [format "Spares: cluster lane%d%s at %.2f %.2f for %d registers" $lane $side \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $group]]
    }
}

foreach register $registers {
    if {![string match lane* [string map {\\ {}} [[lindex $register 0] getName]]]} {
        lappend central $register
    }
}
set central [lsort -integer -index 1 $central]
lassign [fence_box central] x1 y1 x2 y2
set names [dict create]
set groups 4
for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $central [expr {$group * [llength $central] / $groups}] \
        [expr {($group + 1) * [llength $central] / $groups - 1}]]
    lassign [centroid $members] x y
    set x [inside $x [expr {$x1 + $inset_x}] [expr {$x2 - $inset_x}]]
    set y [inside $y [expr {$y1 + $inset_y}] [expr {$y2 - $inset_y}]]
    set unit [main_unit $members]
    dict incr names $unit
    set cluster [expr {[dict get $names $unit] > 1 ? "$unit[expr {[dict get $names $unit] - 1}]" : $unit}]
    add_spare_cluster {} $cluster $x $y [list $core_clock $core_clock $fabric_clock $fabric_clock] $scan_enable
    puts [format "Spares: cluster %s at %.2f %.2f for %d registers" $cluster \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $members]]
}
global_connect
hold_spares
report_spares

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
