# The tiles in lane order, found by their master and the lane index in their names.
proc strip_tiles {} {
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "rxdsp_tile"} continue
        if {![regexp {lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
            error "tile [$inst getName] has no lane index"
        }
        lappend tiles [list $lane $inst]
    }
    lmap tile [lsort -integer -index 0 $tiles] { lindex $tile 1 }
}

# Standard cells whose names begin with the given instance path.
proc cells_under {path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $path [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    return $found
}

# Keeps the given cells inside a box (microns), where other cells may still go.
proc fence_cells {name cells box} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box { ord::microns_to_dbu $value }] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts "Fence: $name holds [llength $cells] cells in $box"
}

# Centre of a pin of a master, in microns from its origin.
proc master_pin_centre {master pin} {
    set box [[lindex [[$master findMTerm $pin] getMPins] 0] getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Puts each standard cell into the fence that it stands in, and takes it out of any other. Repair gives a
# new cell the fence of a neighbour or none, and legalization would then carry it into that fence, however
# far, or out of the fence where it stands.
proc regroup_by_location {} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
        lassign [inst_centre $inst] x y
        set target NULL
        foreach fence $fences {
            lassign $fence group x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set target $group
                break
            }
        }
        set current [$inst getGroup]
        if {$current eq $target} continue
        if {$current ne "NULL"} {
            $current removeInst $inst
        }
        if {$target ne "NULL"} {
            $target addInst $inst
        }
        incr moved
    }
    puts "Fences: $moved cells regrouped by where they stand"
}
