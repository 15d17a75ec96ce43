add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELLS AND MESH
# The M5 straps of the bands and channels continue those of the tiles, on the same pitch and tracks, so
# that the edge pins of tiles and top keep to the same free tracks. The offset counts to a strap's centre.
set tile_straps {}
foreach net {VDD VSS} {
    foreach mpin [[$tile_master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M5"} {
                lappend tile_straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
}
set strap_pitch $env(STRAP_PITCH)
set strap_offset [expr {fmod($channel + [tcl::mathfunc::min {*}$tile_straps], $strap_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
# M2 rails over the M1 rails give every via from a rail a full end cap on M2.
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset

# One M6 pair straddles the middle of the tiles' M5 supply pins, where the sign-off analysis takes in each
# tile's current. With the nearest strap 1.4 um away, the 0.12 um pins alone dropped 7 mV.
set pin_box [[[lindex $tiles 0] findITerm VSS] getBBox]
set pin_middle [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set pair_offset [expr {fmod($pin_middle - (0.288 + 0.096) / 2, 5.4)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $pair_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
# M8 and M9 carry power alone, and the block is fed from power bumps at a 40 um pitch over it. M9 takes
# straps of the widest width that the grid allows (2 um) at the least spacing for that width, so that a
# bump's 16 um pad covers two or three straps of its net; M8 spreads the current along the height at half
# that density.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 12.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The kit's deck wants wider cut spacing than the grid's default via arrays give on V6 and V8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114 -max_rows 4 -max_columns 4

# TILES
# Each tile's M5 supply pins meet the M6 straps that cross it.
define_pdn_grid -name tiles -macro -cells rxdsp_tile -halo 0 -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}
pdngen

require_supplies
check_power_grid -net VDD
check_power_grid -net VSS
