source flow/tile/setup.tcl

# OUTLINE
# The released tile's outline, rows and sites, so that the grade's tile drops into the same strip. The
# grade's netlist is larger, so the start utilization follows from it rather than setting the outline.
set rows 302
set sites 1148
set margin 0.54
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set cell_area [expr {[netlist_cell_area] + [scan_area_growth]}]
set utilization [expr {100.0 * $cell_area / ($rows * $row_height * $sites * $site_width)}]
puts [format "Outline: cells %.1f um2 after the scan swap, %d rows of %d sites, %.1f%% utilization" \
    $cell_area $rows $sites $utilization]

# A margin of two rows keeps the straps' ends clear of the edge pins.
initialize_floorplan -rows $rows -sites $sites -core_space $margin -site [$site getName]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SCAN FLOPS
swap_scan_flops scan_en

# TAPS
# The kit asks for a tap within 30 um of every cell.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# POWER
source flow/tile/pdn.tcl

# PINS
# Pins keep off the tracks of the M5 straps, so that each leaves the edge straight.
set die [ord::get_die_area]
set width [lindex $die 2]
set height [lindex $die 3]
set middle [expr {$width / 2}]

place_pin_row [bus_bits adc_data] south M5 2.0 [expr {$width - 2.0}]

place_pin_row clk_core north M5 $middle $middle
set outputs [concat [bus_bits rx_data] [bus_bits rx_error] cfg_ack [bus_bits cfg_rdata]]
place_pin_row $outputs north M5 2.0 [expr {$middle - 1.0}]
set inputs [concat rst_n scan_en cfg_valid cfg_write [bus_bits cfg_addr] [bus_bits cfg_wdata] \
    [bus_bits cfg_rate] [bus_bits cfg_freeze] [bus_bits cfg_floor_target] [bus_bits cfg_floor_main]]
place_pin_row $inputs north M5 [expr {$middle + 1.0}] [expr {$width - 2.0}]

# Chain n enters and leaves at the same height, so that it crosses the channel to the next tile straight.
set chains [llength [bus_bits scan_in]]
set pitch [expr {$height / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set y [expr {($chain + 0.5) * $pitch}]
    place_pin_row [list "scan_in\[$chain\]"] west M4 $y $y
    place_pin_row [list "scan_out\[$chain\]"] east M4 $y $y
}

# RESULTS
report_design_area
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
