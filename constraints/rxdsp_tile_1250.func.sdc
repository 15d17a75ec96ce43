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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# ADC samples
set_input_delay {*}$core -max 400 [get_ports adc_data*]
set_input_delay {*}$core -min 0 [get_ports adc_data*]

# Lane side
set lane_inputs [get_ports {rst_n cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rate* cfg_freeze* cfg_floor_target* cfg_floor_main*}]
set_input_delay {*}$core -max 300 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set lane_outputs [get_ports {rx_data* rx_error* cfg_ack cfg_rdata*}]
set_output_delay {*}$core -max 300 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# Scan
# Each chain ends in a lockup latch that launches on the falling edge, so a chain's hop into the next tile
# arrives late in the cycle and needs little after the pin.
set_input_delay {*}$core -max 600 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 120 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
