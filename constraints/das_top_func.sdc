# clocks
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_smp -period 25.0 [get_ports clk_smp]

# bus clock, core divided by 2. it is declared on the buffer after the divider flop because a generated clock on the flop's own output stops the clock tree builder
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_pins u_clk_div.u_clk_buf/X]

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

# functional mode holds test_mode and scan_en low, so the clock mux passes clk_axi, the reset synchronizers are in use and the scan muxes are constant
set_case_analysis 0 [get_ports {test_mode scan_en}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set bus [at_mean_arrival clk_axi]
set sample [at_mean_arrival clk_smp]

# samples
set sample_inputs [get_ports {smp_data* smp_valid}]
set_input_delay {*}$sample -max 10.0 $sample_inputs
set_input_delay {*}$sample -min 0.0 $sample_inputs

# axi4-lite
set bus_inputs [get_ports -filter "direction == input" s_axi_*]
set bus_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$bus -max 7.8 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max 7.8 $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs

# interrupt
set_output_delay {*}$bus -max 7.8 [get_ports irq]
set_output_delay {*}$bus -min 0.0 [get_ports irq]

# bus phase
set_output_delay {*}$core -max 3.9 [get_ports axi_phase]
set_output_delay {*}$core -min 0.0 [get_ports axi_phase]

# trace stream
set trace_outputs [get_ports {trc_data* trc_valid trc_last}]
set_output_delay {*}$core -max 3.9 $trace_outputs
set_output_delay {*}$core -min 0.0 $trace_outputs
set_input_delay {*}$core -max 4.7 [get_ports trc_ready]
set_input_delay {*}$core -min 0.0 [get_ports trc_ready]

# scan chains
set_input_delay {*}$core -max 3.48 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 3.48 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# resets
set resets [get_ports {rst_core_n rst_axi_n rst_smp_n}]
# the resets are asserted asynchronously and reach only their synchronizers' clears, so their flight is bounded to one core period
set_max_delay -ignore_clock_latency 8.695 -from $resets
# release is resynchronized, so an asynchronous reset has no hold check
set_false_path -hold -from $resets

# sample fifo
# the Gray-coded pointers cross into two-stage synchronizers and the fifo words are read only after their pointer has crossed, so each direction is bounded to one core period to keep pointer bits within one update of each other
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_smp] -to [get_clocks clk_core]
# same bound for the read pointer into clk_smp
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_core] -to [get_clocks clk_smp]
# clk_smp is asynchronous to clk_core, so hold between them has no meaning behind a synchronizer
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
# same for the read pointer
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
