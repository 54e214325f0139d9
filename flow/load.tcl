set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/${level}_settings.tcl
set_thread_count $threads

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# physical views
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
if {[info exists partition_lefs]} {
  foreach lef $partition_lefs {
    read_lef $lef
  }
}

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
