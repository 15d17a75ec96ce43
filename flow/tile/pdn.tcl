add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRAPS
# The M5 straps are the tile's supply pins, which the top reaches from M6. Their pitch divides the tiles'
# pitch in the top, so that the top's own M5 straps in its bands line up with them.
# The M4 straps run midway between rails at the least width, since M4 on a rail, or wider M4 beside one,
# bars the via stacks from the rails to M5.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
# Rails on M1 and M2 both, joined along their length, so that every via from a rail lands on M2 with a full
# end cap. Short M2 pads under the strap stacks break the V1 corner spacing that the kit asks of them.
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M4 -width 0.024 -spacing 0.246 -pitch 2.7 -offset 0.663 -snap_to_grid
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $env(STRAP_PITCH) -offset 1.008 -snap_to_grid
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M4 M5}
pdngen

require_supplies
check_power_grid -net VDD
check_power_grid -net VSS
