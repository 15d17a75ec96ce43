set ::both_corners 1
set ::clock_tree_built 1
source flow/top/setup.tcl

# START CELLS
# The start cells keep their places: repair may resize none of them, and only new cells are legalized.
set block [ord::get_db_block]
set start_cells {}
set start [open $env(ECO_START_CELLS)]
while {[gets $start line] >= 0} {
    lassign $line name x y master
    dict set start_cells $name [list $x $y $master]
}
close $start
set kept {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        lappend kept [$inst getName]
    }
}
set_dont_touch [get_cells $kept]

# Nets that meet no new cell are held too, so that repair buffers only the changed cones.
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set changed 0
    foreach iterm [$net getITerms] {
        if {![dict exists $start_cells [[$iterm getInst] getName]]} {
            set changed 1
            break
        }
    }
    if {!$changed} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_nets $held_nets]
puts "ECO: [llength $kept] start cells and [llength $held_nets] nets held against repair"

proc legalize_new_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isFixed] || [dict exists $::start_cells [$inst getName]]} {
            if {![$inst isFixed]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    regroup_by_location
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# REPAIR
# Setup and hold of the changed paths on extracted wires, by new buffers and by sizing new cells alone.
# Shift paths get hold repair too, so the scan enable is left free for it.
extract_wires
reread_budgets extracted
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 4 -hold_missed_only
set_case_analysis 0 [get_ports scan_en]
legalize_new_cells
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $env(FLOW_OUT)_drc.rpt

# HOLD ON EXTRACTED WIRES
# A buffer goes ahead of each register pin that a fresh extraction still finds short of the final stage's
# 12 ps hold margin, and only the nets that change are routed again.
for {set round 1} {$round <= 3} {incr round} {
    extract_wires
    reread_budgets extracted
    unset_case_analysis [get_ports scan_en]
    set pins [hold_misses 12.0 50.0]
    set_case_analysis 0 [get_ports scan_en]
    puts "Hold: round $round, [llength $pins] register pins under 12 ps"
    if {[llength $pins] == 0} break
    global_route -start_incremental
    set index 0
    foreach pin $pins {
        set cell [get_cells -of_objects [get_pins $pin]]
        set net [get_nets -of_objects [get_pins $pin]]
        unset_dont_touch $cell
        unset_dont_touch $net
        insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name eco_hold_${round}_$index \
            -net_name eco_hold_net_${round}_$index
        set_dont_touch $cell
        incr index
    }
    legalize_new_cells
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $env(FLOW_OUT)_drc.rpt
}

# PORT BUFFERS
if {[llength [unbuffered_ports]] > 0} {
    error "Ports: [llength [unbuffered_ports]] meet logic with no buffer: [lmap bterm [unbuffered_ports] { $bterm getName }]"
}

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# CHANGE COUNT
# Cells added, removed, resized and moved against the start database, fill aside.
set added 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] x y old_master
    lassign [$inst getLocation] new_x new_y
    if {$old_master ne $master} {
        incr resized
    }
    if {$x != $new_x || $y != $new_y} {
        incr moved
    }
}
set removed 0
set record [open $env(FLOW_OUT).removed w]
foreach name [lsort [dict keys $start_cells]] {
    if {![dict exists $present $name]} {
        puts $record [string map {\\ {}} $name]
        incr removed
    }
}
close $record
puts "ECO: cells added $added, removed $removed, resized $resized, moved $moved"

# The boxes of added and removed cells, for the picture of the change.
set boxes [open $env(FLOW_OUT).changes w]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    puts $boxes "added [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach name [dict keys $start_cells] {
    if {[dict exists $present $name]} continue
    lassign [dict get $start_cells $name] x y master
    set cell [[ord::get_db] findMaster $master]
    puts $boxes "removed $x $y [expr {$x + [$cell getWidth]}] [expr {$y + [$cell getHeight]}]"
}
close $boxes
if {$moved > 0} {
    error "ECO: $moved start cells moved"
}

# RESULTS
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v

# REPORTS
extract_wires
reread_budgets extracted
source flow/top/report.tcl
report_worst_slack -min
report_port_registers
set ::block_latency [read_block_latency $env(TILE_LATENCY)]
report_tile_registers
report_check_types -max_slew -max_capacitance -max_fanout -violators
