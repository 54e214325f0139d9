set top das_top
set threads 6

# synthesis
# the channel is hardened on its own and placed four times
set clock_period_ps 8695
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
set blackboxes {das_channel}
set partition_masters {
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set planned_cells 11000

# channel views
# estimates from the placed channel until the back end writes the final ones
set view_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set partition_views build/das_top/views/das_channel_estimate
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}

# floorplan
set floorplan_script flow/floorplan_top.tcl
set partition_lefs [list $partition_views.lef]
set row_height 3.78
set site_width 0.48
set core_margin_y 3.78
set channel_gap 18.90
set column_width 900.0
set macro_halo 20.0
# rows north of the code memory for the skid buffer and the trc_ registers:
# at 6 rows (22.7 um) the 64-bit beat ran along the strip on two horizontal
# layers, global routing detoured the skid buffer's gated clock tree around
# it, and its registers' clock came 0.8 ns late at the fast corner
set skid_rows 16
set north_cells {u_skid.*}
set channel_instances {u_ch1 R0 north east u_ch0 MY north west u_ch3 MX south east u_ch2 R180 south west}
set pin_layers {Metal2 Metal4}
set south_pins {smp_* clk_smp rst_smp_n s_axi_* rst_axi_n irq axi_phase clk_core rst_core_n test_mode scan_en scan_*}
set north_pins {trc_*}
set signal_layers {Metal1 Metal5}
set supply_layer TopMetal2

# power grid
set pdn_strap_script flow/pdn_top.tcl
set rail_width 0.44
set strap_width_m5 1.2
set strap_pitch_m5 75.6
set strap_width_tm1 2.2
set strap_pitch_tm1 75.6
set strap_spacing_tm1 4.0
set strap_width_tm2 4.0
set strap_pitch_tm2 75.6
set macro_strap_width 2.2
set macro_strap_pitch 30.24

# scan
# the top's own chains on scan_in[49:32] and scan_out[49:32], the channels'
# chains straight through on the lower bits. 18 chains, each in one clock
# domain, keep every chain within 300 flip-flops at the 4,866 flip-flops of the
# scan-inserted top (14 on clk_core, 2 each on clk_axi and clk_smp); 16 chains
# needed 331 a chain
set scan_chains 18
set scan_first_port 32
set scan_max_length 300
set scan_script flow/scan_top.tcl
set synchronizer_first_stages {*u_sync_*.stage* *u_rst_*.stage_reg}

# placement
set place_density 0.60
# no wire longer than the first segment that the lag budget leaves a channel
# output, (113 - 3.6) fF at 0.183 fF/um of Metal3
set max_wire_length 600
# the NCO tables' paths read about 0.6 ns slower on global routes than here
set setup_margin 0.7
set placed_abstract 0
# narrower pictures leave the cells out
set image_width 1200
set image_options {-display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}}

# global routing
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# back end, at eight threads: detailed routing of the top is the longest stage
set backend_threads 8

# clock tree
set clock_port clk_core
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100
set clock_branch_distance 50
# the channel pins are macro sinks, so the builder adds the insertion delay
# of the channel views to them and delays the top's registers to match
set clock_tree_options {-macro_clustering_size 4 -apply_ndr none}
set clock_branch_script flow/clock_branches_top.tcl
set divider_register u_clk_div.divide_reg
# the skid buffer's clock gates, whose registers are brought level with the rest
set balanced_gates {u_skid.u_gate_output.u_cell u_skid.u_gate_spill.u_cell}
set test_clock_input {u_clk_mux.u_cell A1}
set test_clock_stages 4
set early_buffer sg13g2_buf_8
set early_trunk_buffer sg13g2_buf_16
set early_stage_delay 0.1
set early_stages 30
set code_clock_lead 0.5
set hold_margin 0.1

# routing
set route_layers {Metal1 Metal5}
# the passages beside the code memory overflowed on Metal2 and Metal4 once
# the tree and the hold buffers were in, at the placement's adjustments
set route_adjustments {Metal2 0.45 Metal3 0.4 Metal4 0.05 Metal5 0.1}
set route_start_slack -0.5
# a fresh global route after timing repair: the incremental one, with the
# hold buffers of the whole top to place, ran for 14 minutes without an end,
# while the whole top routes in under one
set global_route_after_repair full
# the channel abstract carries no antenna area, so the router sees neither
# the gates behind its inputs nor the drivers behind its outputs, and leaves
# those wires unprotected: a diode goes beside each channel input and beside
# each gate that a channel output drives
set antenna_diodes partition_pins
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10

# fill, no decap cells because they break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set final_image_width 1200
