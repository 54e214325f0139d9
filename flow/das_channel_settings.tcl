set top das_channel
set threads 8

# synthesis
set clock_period_ps 8695
set sram_masters {
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set planned_cells 17000

# floorplan
set floorplan_script flow/floorplan_channel.tcl
set target_utilization 0.56
set row_height 3.78
set site_width 0.48
set core_margin_x 7.68
set core_margin_y 7.56
set band_height 500
# fixed at RTL freeze from the frozen netlist at 56.0% utilization: a die of
# 1266.72 x 956.34 um, 1,211,415 um2
set core_size {1251.36 941.22}
set macro_halo 20.0
set macro_gap 60.48
set north_macros {*raw0* *bank0*}
set south_macros {*raw1* *bank1*}
set pin_side west
set pin_layers {Metal3 Metal5}
set pin_groups {
  code_*
  clk_core
  rst_core_n
  sample_*
  cfg_*
  status_*
  lag_*
  test_mode
  scan_*
}
set signal_layers {Metal1 Metal5}
set supply_layer TopMetal1

# power grid
set pdn_strap_script flow/pdn_channel.tcl
set rail_width 0.44
set strap_width_m5 1.2
set strap_pitch_m5 75.6
set strap_width_tm1 2.2
set strap_pitch_tm1 75.6
set strap_spacing_tm1 4.0
set macro_strap_width 2.2
set macro_strap_pitch 30.24

# scan
set scan_chains 8
set scan_max_length 300

# placement
set place_density 0.70
set setup_margin 0.1
set placed_abstract 1
set image_width 400
set image_options {}

# back end, at six threads
set backend_threads 6

# clock tree
set clock_port clk_core
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100
set clock_branch_distance 50
set clock_tree_options {}
set clock_branch_script flow/clock_branches_channel.tcl
set memory_clock_buffer sg13g2_buf_8
set memory_clock_lead 0.5
set hold_margin 0.1
set clock_report_inputs {sample_valid}

# routing
# Metal1 serves pin access only
set route_layers {Metal2 Metal5}
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_start_slack -0.1
set global_route_after_repair incremental
# the abstract carries no antenna area, so the level above sees no gate
# behind an input pin and leaves its wire unprotected
set antenna_diodes inputs
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10

# fill, no decap cells because they break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set final_image_width 360
