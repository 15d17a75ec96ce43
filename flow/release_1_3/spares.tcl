# CLUSTER MIX
# Every cluster holds the same gates and free ties, three ties that hold the spare inputs low, and four
# scan flops whose clocks the caller gives. All are LVT, the base flavour.
set ::spare_gates {
    nand2 NAND2x1_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    nand3 NAND3x1_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_L
    ao22 AO22x1_ASAP7_75t_L
    ao22 AO22x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    oa21 OA21x2_ASAP7_75t_L
    ao21 AO21x1_ASAP7_75t_L
    inv INVx2_ASAP7_75t_L
    inv INVx2_ASAP7_75t_L
    buf BUFx4_ASAP7_75t_L
    tiehi TIEHIx1_ASAP7_75t_L
    tielo TIELOx1_ASAP7_75t_L
}
set ::spare_holds 3
set ::spare_hold_master TIELOx1_ASAP7_75t_L
set ::spare_flop_master SDFHx1_ASAP7_75t_L
set ::spare_rows 4

# Sequential cells that are not spares, with their centres in dbu.
proc spare_registers {} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDFH* $master] && ![string match DFF* $master]} continue
        if {[string match *spare_* [$inst getName]]} continue
        lassign [inst_centre $inst] x y
        lappend registers [list $inst $x $y]
    }
    return $registers
}

proc centroid {registers} {
    set sum_x 0
    set sum_y 0
    foreach register $registers {
        incr sum_x [lindex $register 1]
        incr sum_y [lindex $register 2]
    }
    set count [llength $registers]
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# The unit of an instance: the first part of its name, without the u_ prefix.
proc unit_label {inst} {
    set name [string map {\\ {}} [$inst getName]]
    regsub {^u_} [lindex [split $name .] 0] {} unit
    regsub -all {[^a-z0-9]} $unit {} unit
    return $unit
}

# The label most registers of a group carry.
proc main_unit {registers} {
    set counts [dict create]
    foreach register $registers {
        dict incr counts [unit_label [lindex $register 0]]
    }
    set best {}
    set most 0
    dict for {unit count} $counts {
        if {$count > $most} {
            set best $unit
            set most $count
        }
    }
    return $best
}

# Rows that a cluster may use, found by query: those whose span holds x, ordered by distance from y.
proc rows_near {x y} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        lappend rows [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
    }
    lmap row [lsort -integer -index 1 $rows] { lindex $row 0 }
}

# Whether a span of a row is inside it and clear of fixed cells and of the spares placed so far.
proc row_is_free {row x1 x2} {
    set box [$row getBBox]
    if {$x1 < [$box xMin] || $x2 > [$box xMax]} {
        return 0
    }
    foreach span $::spare_taken([$row getName]) {
        lassign $span left right
        if {$x1 < $right && $x2 > $left} {
            return 0
        }
    }
    return 1
}

# The spans of fixed cells in each row, which spares must not overlap. Rows are all one height, so the
# rows under a cell follow from its height.
proc spare_blocked_rows {} {
    array unset ::spare_taken
    set block [ord::get_db_block]
    set by_height [dict create]
    foreach row [$block getRows] {
        set ::spare_taken([$row getName]) {}
        dict lappend by_height [[$row getBBox] yMin] $row
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            if {![dict exists $by_height $y]} continue
            foreach row [dict get $by_height $y] {
                set row_box [$row getBBox]
                if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
                lappend ::spare_taken([$row getName]) [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# Lays out a cluster's cells in the rows nearest its centre, each row filled outwards from the centre on
# whole sites, and holds them there.
proc place_spare_cells {cells x y} {
    set rows [lrange [rows_near $x $y] 0 [expr {$::spare_rows - 1}]]
    set cells [lsort -decreasing -command {apply {{a b} {expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $cells]
    set used [dict create]
    foreach row $rows {
        dict set used [$row getName] 0
    }
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        set placed 0
        set order [list apply {{used a b} {expr {[dict get $used [$a getName]] - [dict get $used [$b getName]]}}} $used]
        foreach row [lsort -command $order $rows] {
            set site [[$row getSite] getWidth]
            set origin [[$row getBBox] xMin]
            set start [expr {$origin + (($x - $origin) / $site) * $site}]
            for {set step 0} {$step < 400} {incr step} {
                set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
                set x1 [expr {$start + $offset - ($width / 2 / $site) * $site}]
                set x2 [expr {$x1 + $width}]
                if {[row_is_free $row $x1 $x2]} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x1 [[$row getBBox] yMin]
                    $inst setPlacementStatus FIRM
                    lappend ::spare_taken([$row getName]) [list $x1 $x2]
                    dict incr used [$row getName] $width
                    set placed 1
                    break
                }
            }
            if {$placed} break
        }
        if {!$placed} {
            error "Spares: no room for [$inst getName] near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
        }
    }
}

# Adds one cluster at a centre in dbu. The flops take the given clock nets in order. Every spare input is
# tied low by one of the holding ties, and every spare output is left open.
proc add_spare_cluster {prefix cluster x y clocks scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set cells {}
    set inputs {}
    set counts [dict create]

    foreach {role master} $::spare_gates {
        set index [expr {[dict exists $counts $role] ? [dict get $counts $role] : 0}]
        dict set counts $role [expr {$index + 1}]
        set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}spare_${cluster}_${role}_$index"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        lappend cells $inst
    }

    set index 0
    foreach clock $clocks {
        set inst [odb::dbInst_create $block [$db findMaster $::spare_flop_master] "${prefix}spare_${cluster}_flop_$index"]
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect $scan_enable
        lappend inputs [$inst findITerm D]
        lappend cells $inst
        incr index
    }

    set holds {}
    for {set index 0} {$index < $::spare_holds} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $::spare_hold_master] "${prefix}spare_${cluster}_hold_$index"]
        set net [odb::dbNet_create $block "${prefix}spare_${cluster}_low_$index"]
        [$inst findITerm L] connect $net
        lappend holds $net
        lappend cells $inst
    }
    set index 0
    foreach iterm $inputs {
        $iterm connect [lindex $holds [expr {$index % $::spare_holds}]]
        incr index
    }

    place_spare_cells $cells $x $y
    return [llength $cells]
}

# Spares are held in place while the rest is placed around them.
proc spare_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *spare_* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Gates and ties are held against repair and resizing once they are connected, supplies included. The flops
# stay free, since a held flop stops the tree builder.
proc hold_spares {} {
    set held 0
    foreach inst [spare_cells] {
        if {[string match SDFH* [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        incr held
    }
    puts "Spares: $held gates and ties held"
}

proc report_spares {} {
    set area 0.0
    set count 0
    foreach inst [spare_cells] {
        set area [expr {$area + [master_area [$inst getMaster]]}]
        incr count
    }
    puts [format "Spares: %d cells, %.1f um2, %.2f%% of the cell area" $count $area \
        [expr {100.0 * $area / [netlist_cell_area]}]]
}
