# core clock
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode holds the scan enable and test mode low, so the scan muxes and clock-gate test enables are constant
set_case_analysis 0 [get_ports {test_mode scan_en}]

# drivers and top-level wire loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.135 [get_ports {code_req code_addr*}]
set_load 0.125 [get_ports status_*]
set_load 0.175 [get_ports {lag_data* lag_valid lag_last}]
set_load 0.140 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# code spectrum
set code_outputs [get_ports {code_req code_addr*}]
set_output_delay {*}$core -max 4.25 $code_outputs
set_output_delay {*}$core -min 0.0 $code_outputs
set code_inputs [get_ports {code_data* code_valid}]
set_input_delay {*}$core -max 5.02 $code_inputs
set_input_delay {*}$core -min 0.0 $code_inputs

# samples
set sample_inputs [get_ports sample_*]
set_input_delay {*}$core -max 4.75 $sample_inputs
set_input_delay {*}$core -min 0.0 $sample_inputs

# configuration and status
set_input_delay {*}$core -max 4.94 [get_ports cfg_*]
set_input_delay {*}$core -min 0.0 [get_ports cfg_*]
set_output_delay {*}$core -max 4.26 [get_ports status_*]
set_output_delay {*}$core -min 0.0 [get_ports status_*]

# reset, already synchronized by the top
set_input_delay {*}$core -max 4.93 [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]

# lags
set lag_outputs [get_ports {lag_data* lag_valid lag_last}]
set_output_delay {*}$core -max 4.48 $lag_outputs
set_output_delay {*}$core -min 0.0 $lag_outputs
set_input_delay {*}$core -max 4.73 [get_ports lag_ready]
set_input_delay {*}$core -min 0.0 [get_ports lag_ready]

# scan chains
set_input_delay {*}$core -max 6.46 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 6.04 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
