set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/${level}_settings.tcl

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
