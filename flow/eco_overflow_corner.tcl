# one corner a session, as the signoff command times them: with both corners
# loaded, the bus clock takes the slow corner's latency up to its divider at
# the fast corner too, which reads hold into clk_axi 1.2 ns worse than
# sign-off (scan_in[40] into u_regs.window_select_reg: -0.127 ns here and
# +1.050 ns in sign-off on release 1.0's final database)
source flow/level.tcl
set_thread_count $backend_threads
set eco_corner $::env(ECO_CORNER)
set corner_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libraries $eco_corner] stdcell_view sram_view
define_corners $eco_corner
read_liberty -corner $eco_corner $platform_dir/lib/$stdcell_view.lib
foreach master $sram_masters {
  read_liberty -corner $eco_corner $sram_dir/lib/${master}_$sram_view.lib
}
read_liberty -corner $eco_corner ${partition_views}_$eco_corner.lib
set clock_tree_built 1

proc load_eco_database {file} {
  read_db $file
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  if {[regexp {WARNING STA-[0-9]+} [utl::teeStringEnd]]} {
    error "$::env(SDC_FILE) does not read cleanly"
  }
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
  source $::platform_dir/setRC.tcl
  set ::block [ord::get_db_block]
}

# the signoff command reads its slow corner with the nominal extraction's
# capacitance times 1.12 and its fast corner times 0.88
proc read_corner_parasitics {spef} {
  set factor [dict get {slow 1.12 fast 0.88} $::eco_corner]
  set scaled $::build_dir/eco_[file tail [file dirname $spef]]_[file rootname [file tail $spef]]_$::eco_corner.spef
  exec python3 flow/scale_spef.py $spef $scaled $factor >@ stdout 2>@ stderr
  read_spef -corner $::eco_corner $scaled
}
proc corner_slacks {} {
  set scene [sta::find_scene $::eco_corner]
  list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
}

# detailed route and antenna repair, as the release's stages do
proc eco_detailed_route {args} {
  detailed_route {*}$args
  for {set round 0} {$round < $::antenna_iterations} {incr round} {
    if {![check_antennas]} {
      break
    }
    repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
    detailed_route {*}$args
  }
}
