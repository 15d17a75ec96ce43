source flow/top/setup.tcl

# OUTLINE
# Sixteen tiles in one row with a channel between them and at both ends, a south band for the ADC port
# buffers and a north band for the lanes and the central units. Both bands are whole rows.
set tiles [strip_tiles]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set channel $env(STRIP_CHANNEL)
set tile_pitch [expr {$tile_width + $channel}]

set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set row_height [ord::dbu_to_microns [$site getHeight]]
set south_band [expr {16 * $row_height}]
set north_band [expr {37 * $row_height}]
set width [expr {[llength $tiles] * $tile_pitch + $channel}]
set height [expr {$south_band + $tile_height + $north_band}]
puts [format "Outline: %.3f x %.3f um, tiles %.3f x %.3f um at a pitch of %.3f um" \
    $width $height $tile_width $tile_height $tile_pitch]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site [$site getName]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SCAN FLOPS
swap_scan_flops scan_en

# TILES
set tile_top [expr {$south_band + $tile_height}]
set lane 0
foreach tile $tiles {
    set x [expr {$channel + $lane * $tile_pitch}]
    place_inst -name [$tile getName] -origin [list $x $south_band] -orientation R0 -status FIXED
    incr lane
}
require_legal_macros

# Over the tiles the top routes on M6 and M7 alone. The blockages keep clear of the tiles' edge pins.
foreach tile $tiles {
    set box [$tile getBBox]
    set x1 [expr {[ord::dbu_to_microns [$box xMin]] + 0.2}]
    set y1 [expr {[ord::dbu_to_microns [$box yMin]] + 0.2}]
    set x2 [expr {[ord::dbu_to_microns [$box xMax]] - 0.2}]
    set y2 [expr {[ord::dbu_to_microns [$box yMax]] - 0.2}]
    foreach layer {M2 M3 M4 M5} {
        create_obstruction -region [list $x1 $y1 $x2 $y2] -layer $layer
    }
}

# TAPS
# The kit asks for a tap within 30 um of every cell. Rows keep one row and four sites from the tiles, whose
# abstracts block M1 up to their edges.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 0.216 -halo_width_y $row_height

# POWER
source flow/top/pdn.tcl

# PINS
# Each lane's ADC pins lie straight below its tile's own, on the same M5 tracks.
set lane 0
foreach tile $tiles {
    set x0 [expr {$channel + $lane * $tile_pitch}]
    for {set bit 0} {$bit < 96} {incr bit} {
        set x [expr {$x0 + [lindex [master_pin_centre $tile_master "adc_data\[$bit\]"] 0]}]
        place_pin_row [list "adc_data\[[expr {96 * $lane + $bit}]\]"] south M5 $x $x
    }
    incr lane
}

# Clocks, resets, AHB, standby and scan control sit at the middle of the north edge, the clock at the centre.
set middle [expr {$width / 2}]
set ahb [concat ahb_hsel ahb_hwrite ahb_hready [bus_bits ahb_htrans] [bus_bits ahb_hsize] \
    [bus_bits ahb_haddr] [bus_bits ahb_hwdata] ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata]]
set control [list clk_fabric rst_core_n rst_fabric_n link_standby_req link_standby_ack link_valid \
    scan_en "scan_in\[8\]" "scan_out\[8\]"]
set spacing 0.192
place_pin_row clk_core north M5 $middle $middle
place_pin_row $ahb north M5 [expr {$middle - 1.0 - $spacing * [llength $ahb]}] [expr {$middle - 1.0}]
place_pin_row $control north M5 [expr {$middle + 1.0}] [expr {$middle + 1.0 + $spacing * [llength $control]}]
set central_west [expr {$middle - 2.0 - $spacing * [llength $ahb]}]
set central_east [expr {$middle + 2.0 + $spacing * [llength $control]}]

# Each lane's link data sits above its lane, clear of the central pins.
set lane 0
foreach tile $tiles {
    set begin [expr {$channel + $lane * $tile_pitch + 2.0}]
    set end [expr {$begin + $tile_width - 4.0}]
    if {$begin < $central_east && $end > $central_west} {
        if {$lane < [llength $tiles] / 2} {
            set end [expr {$central_west - 1.0}]
        } else {
            set begin [expr {$central_east + 1.0}]
        }
    }
    set bits {}
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend bits "link_data\[[expr {12 * $lane + $bit}]\]"
    }
    place_pin_row $bits north M5 $begin $end
    incr lane
}

# Core chains enter at the west end level with tile 0's scan inputs and leave at the east end level with
# the last tile's scan outputs.
for {set chain 0} {$chain < 8} {incr chain} {
    set y [expr {$south_band + [lindex [master_pin_centre $tile_master "scan_in\[$chain\]"] 1]}]
    place_pin_row [list "scan_in\[$chain\]"] west M4 $y $y
    set y [expr {$south_band + [lindex [master_pin_centre $tile_master "scan_out\[$chain\]"] 1]}]
    place_pin_row [list "scan_out\[$chain\]"] east M4 $y $y
}

# FENCES
# Each lane's logic sits in the north band above its own tile. Above tiles 7 and 8 the central units take
# the upper rows and the two lanes the lower ones. The top rows stay free along the whole strip for the
# port buffers under the north pins and the repeaters of wires that run from the centre to the lanes,
# since cells outside a fence are kept out of it.
set lanes [llength $tiles]
set central_floor [expr {$tile_top + 24 * $row_height}]
set fence_top [expr {$height - 3 * $row_height}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set x1 [expr {$channel / 2 + $lane * $tile_pitch}]
    set x2 [expr {$x1 + $tile_pitch}]
    set y2 [expr {$lane == $lanes / 2 - 1 || $lane == $lanes / 2 ? $central_floor : $fence_top}]
    fence_cells lane_$lane [cells_under "lane\[$lane\].u_lane"] [list $x1 $tile_top $x2 $y2]
}
set central {}
foreach unit {u_ahb u_cdc u_regs u_standby u_core_reset_sync} {
    set central [concat $central [cells_under $unit]]
}
set x1 [expr {$channel / 2 + ($lanes / 2 - 1) * $tile_pitch}]
fence_cells central $central [list $x1 $central_floor [expr {$x1 + 2 * $tile_pitch}] $fence_top]

# RESULTS
report_design_area
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
