source flow/level.tcl
set_thread_count $threads

# timing views, the kit's fast memories are characterised at -55 C
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

proc load_checkpoint {file} {
  if {[string match *.odb $file]} {
    read_db $file
  } else {
    read_verilog $file
    link_design $::top
  }
  # a constraint that matches nothing stops the flow
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING STA-[0-9]+} $messages]} {
    error "$::env(SDC_FILE) does not read cleanly"
  }
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
  source $::platform_dir/setRC.tcl
  set ::block [ord::get_db_block]
}

# timing views of the hardened partitions, read ahead of a database that
# holds them, in the stages that time paths through them
proc read_partition_timing {} {
  if {![info exists ::partition_views]} {
    return
  }
  foreach corner {slow fast} {
    read_liberty -corner $corner ${::partition_views}_$corner.lib
  }
}

# stage reports
proc report_slacks {report} {
  report_checks -path_delay max -scenes slow -format slack_only > $report
  report_checks -path_delay min -scenes fast -format slack_only >> $report
  report_checks -path_delay min -scenes slow -format slack_only >> $report
  report_tns >> $report
}
proc report_worst_paths {report} {
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# detailed route, and antenna repair on the routed wires, each repair
# costing a reroute
proc detailed_route_with_antennas {args} {
  detailed_route {*}$args
  for {set round 0} {$round < $::antenna_iterations} {incr round} {
    if {![check_antennas]} {
      break
    }
    repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
    detailed_route {*}$args
  }
}
