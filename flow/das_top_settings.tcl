set top das_top
set threads 8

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

# floorplan
set partition_lefs {build/das_channel/4_place.lef}
set row_height 3.78
set site_width 0.48
set channel_gap 18.90
set column_width 900.0
set code_north_gap 41.58
set macro_halo 20.0
set channel_instances {u_ch1 R0 north east u_ch0 MY north west u_ch3 MX south east u_ch2 R180 south west}
set pin_layers {Metal2 Metal4}
set south_pins {smp_* clk_smp rst_smp_n s_axi_* rst_axi_n irq axi_phase clk_core rst_core_n test_mode scan_en scan_*}
set north_pins {trc_*}
set supply_layer TopMetal2

# power grid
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
