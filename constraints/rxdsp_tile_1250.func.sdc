# CLOCK
create_clock -name clk_core -period 800 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# Scan shift is timed in its own mode, so the scan enable is held inactive here.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# Timing views are written without the clock's driver, which would be counted into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_core]
}
set_load 4.0 [all_outputs]

# PORT BUDGETS
# Each budget is the worst arrival or need that flat timing of the top finds at the tile's pins at 800 ps,
# with a margin for the top's layout.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# ADC samples
# The top's hold buffers on the ADC paths come ahead of the tile's pins.
set_input_delay {*}$core -max 570 [get_ports adc_data*]
set_input_delay {*}$core -min -30 [get_ports adc_data*]

# Lane side
set_input_delay {*}$core -max 380 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set lane_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rate* cfg_freeze* cfg_floor_target* cfg_floor_main*}]
set_input_delay {*}$core -max 400 $lane_inputs
set_input_delay {*}$core -min -10 $lane_inputs
set_output_delay {*}$core -max 300 [get_ports {rx_data* rx_error*}]
set_output_delay {*}$core -min -40 [get_ports {rx_data* rx_error*}]
# The lane fans cfg_ack out to every bit of its response multiplexer.
set_output_delay {*}$core -max 570 [get_ports cfg_ack]
set_output_delay {*}$core -min -10 [get_ports cfg_ack]
set_output_delay {*}$core -max 300 [get_ports cfg_rdata*]
set_output_delay {*}$core -min -20 [get_ports cfg_rdata*]

# Scan
# Each chain ends in a lockup latch that launches on the falling edge, so a chain's hop into the next tile
# arrives late in the cycle.
set_input_delay {*}$core -max 590 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 260 [get_ports scan_out*]
set_output_delay {*}$core -min -10 [get_ports scan_out*]
