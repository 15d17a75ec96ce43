# CLOCKS
# The speed grade's core period, which also bounds both crossings and the core reset below.
set core_period 800
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 27 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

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
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_core clk_fabric}]
}
set_load 4.0 [all_outputs]
set_load 10.0 [get_ports link_*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# ADC samples
set_input_delay {*}$core -max 355 [get_ports adc_data*]
set_input_delay {*}$core -min 0 [get_ports adc_data*]

# Link layer
set_input_delay {*}$core -max 445 [get_ports link_standby_req]
set_input_delay {*}$core -min 0 [get_ports link_standby_req]
set link_outputs [get_ports {link_data* link_valid link_standby_ack}]
set_output_delay {*}$core -max 445 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Fabric reset
# The bus's reset is released on a clk_fabric edge by the fabric's reset controller and drives the
# slave's synchronous resets directly, so it is timed like an AHB input. Its fall may come at any time,
# since a flop upset by it is reset at the next edge.
set_input_delay {*}$fabric -max 1100 [get_ports rst_fabric_n]
set_input_delay {*}$fabric -min 0 [get_ports rst_fabric_n]

# Scan
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 300 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_input_delay {*}$fabric -max 1100 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
# The core chains end in lockup latches that launch on the falling edge, so the chip's next scan element
# gets the budget of a hop from one tile into the next.
set_output_delay {*}$core -max 120 $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_output_delay {*}$fabric -max 1100 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# CROSSINGS
# Handshake signals pass two-flop synchronizers and the held data is read only
# after its synchronized qualifier, so each crossing is bounded by one core
# period and needs no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# CORE RESET
# The core reset is an asynchronous input that enters only its two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
