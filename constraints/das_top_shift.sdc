# clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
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

# test mode switches the bus registers to clk_core through the clock mux, bypasses the reset synchronizers and holds the clock-gate test enables on. scan_en stays free so that capture paths, where the bus registers are clocked through the mux, are timed for hold along with the shift paths
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set sample [at_mean_arrival clk_smp]

# samples, 40% of the period
set sample_inputs [get_ports {smp_data* smp_valid}]
set_input_delay {*}$sample -max 16.0 $sample_inputs
set_input_delay {*}$sample -min 0.0 $sample_inputs

# axi4-lite and interrupt on clk_core, 45% of the period
set bus_inputs [get_ports -filter "direction == input" s_axi_*]
set bus_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$core -max 18.0 $bus_inputs
set_input_delay {*}$core -min 0.0 $bus_inputs
set_output_delay {*}$core -max 18.0 $bus_outputs
set_output_delay {*}$core -min 0.0 $bus_outputs
set_output_delay {*}$core -max 18.0 [get_ports irq]
set_output_delay {*}$core -min 0.0 [get_ports irq]

# bus phase
set_output_delay {*}$core -max 18.0 [get_ports axi_phase]
set_output_delay {*}$core -min 0.0 [get_ports axi_phase]

# trace stream
set trace_outputs [get_ports {trc_data* trc_valid trc_last}]
set_output_delay {*}$core -max 18.0 $trace_outputs
set_output_delay {*}$core -min 0.0 $trace_outputs
set_input_delay {*}$core -max 21.6 [get_ports trc_ready]
set_input_delay {*}$core -min 0.0 [get_ports trc_ready]

# scan chains and enable, 40% of the period
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$core -max 16.0 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 16.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# resets
set resets [get_ports {rst_core_n rst_axi_n rst_smp_n}]
# in test mode the resets bypass their synchronizers and clear every register directly, asynchronously to the tester's clock, so their flight is bounded to one period
set_max_delay -ignore_clock_latency 40.0 -from $resets
# an asynchronous reset has no hold check
set_false_path -hold -from $resets

# sample fifo
# clk_smp and clk_core come from the tester at one period and are pulsed from one tester edge at capture, so the paths between them are timed for setup and hold like paths on one clock, with no exception
