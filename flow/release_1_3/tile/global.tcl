source flow/tile/setup.tcl
source flow/release_1_3/spares.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.80

# SPARE CELLS
# A grid of 4 columns by 5 rows over the core. Each cluster stands at the centroid of the registers in its
# grid cell, so that it follows the data flow, and is named after the unit with most registers there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set columns 4
set rows 5
set cell_width [expr {[$core dx] / $columns}]
set cell_height [expr {[$core dy] / $rows}]
set registers [spare_registers]
set clock [[$block findBTerm clk_core] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
spare_blocked_rows

set names [dict create]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x1 [expr {[$core xMin] + $column * $cell_width}]
        set y1 [expr {[$core yMin] + $row * $cell_height}]
        set members {}
        foreach register $registers {
            lassign $register inst x y
            if {$x >= $x1 && $x < $x1 + $cell_width && $y >= $y1 && $y < $y1 + $cell_height} {
                lappend members $register
            }
        }
        if {[llength $members] == 0} {
            error "Spares: grid cell $column $row holds no registers"
        }
        lassign [centroid $members] x y
        set unit [main_unit $members]
        dict incr names $unit
        set cluster "$unit[expr {[dict get $names $unit] - 1}]"
        add_spare_cluster {} $cluster $x $y [lrepeat 4 $clock] $scan_enable
        puts [format "Spares: cluster %s at %.2f %.2f for %d registers" $cluster \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $members]]
    }
}
global_connect
hold_spares
report_spares

# SCAN CHAINS
# Synchronizer wrappers name their first stage u_first. The spare flops are stitched with the others.
stitch_scan_chains 8 scan_in scan_out DLLx1_ASAP7_75t_L 2.0 *u_first

# PORT BUFFERS
buffer_ports -inputs -outputs
global_placement -timing_driven -incremental -density 0.80
require_supplies

# RESULTS
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v
