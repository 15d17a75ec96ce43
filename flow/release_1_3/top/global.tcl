source flow/top/setup.tcl
source flow/release_1_3/spares.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.70

# SPARE CELLS
# A lane's registers fill its fence, so its two clusters stand at the centres of the fence's western and
# eastern halves, where the farthest corner is a quarter of the lane pitch and half the fence's height away.
# The four central clusters serve four groups of the central units' registers, cut from west to east, and
# each stands where its group's farthest register is nearest: the centre of the group's extent along both
# diagonals, since the reach counts the longest Manhattan distance. The top's clusters take six rows, so
# that each is narrow, and keep 0.9 um inside their fence, so that their rows lie in it.
set ::spare_rows 6
set block [ord::get_db_block]
set core_clock [[$block findBTerm clk_core] getNet]
set fabric_clock [[$block findBTerm clk_fabric] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set inset_x [ord::microns_to_dbu 3.0]
set inset_y [ord::microns_to_dbu 0.9]
spare_blocked_rows

proc fence_box {name} {
    set region [[ord::get_db_block] findRegion $name]
    if {$region eq "NULL"} {
        error "Spares: no fence $name"
    }
    set box [lindex [$region getBoundaries] 0]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc nearest_to_all {registers} {
    set sums [lmap register $registers { expr {[lindex $register 1] + [lindex $register 2]} }]
    set differences [lmap register $registers { expr {[lindex $register 1] - [lindex $register 2]} }]
    set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
    set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
    list [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]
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

    set y [expr {($y1 + $y2) / 2}]
    foreach side {w e} quarter {1 3} {
        set x [expr {$x1 + $quarter * ($x2 - $x1) / 4}]
        add_spare_cluster $prefix lane$lane$side $x $y [list $lane_clock $lane_clock $bus_clock $core_clock] $scan_enable
        puts [format "Spares: cluster lane%d%s at %.2f %.2f for the %d registers of lane %d" $lane $side \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $members] $lane]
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
    lassign [nearest_to_all $members] x y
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
