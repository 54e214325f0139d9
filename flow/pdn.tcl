source flow/load.tcl
load_checkpoint $build_dir/2_floorplan.odb

# supply nets
# one core supply, so the memories' array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid, whose top straps are the level's supply pins
define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Metal5 straps run in the middle of a row, between the rails, at 1.2 um
# because from 1.6 um up pdngen leaves the rails beside them without stacked
# vias (PDN-0179)
add_pdn_stripe -grid core -layer Metal5 -width $strap_width_m5 -pitch $strap_pitch_m5 \
  -offset [expr {2.5 * $row_height - $strap_width_m5 / 2}]

# vertical straps of the level
source $pdn_strap_script

# memory grid
# the macros bring VDD!, VDDARRAY! and VSS! up as Metal4 columns over their
# whole height, which horizontal Metal5 straps cross
define_pdn_grid -name memories -macro -cells $sram_masters -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# hardened partitions, joined where the supply straps cross their TopMetal1 pins
if {[info exists blackboxes]} {
  define_pdn_grid -name partitions -macro -cells $blackboxes -grid_over_boundary
  add_pdn_connect -grid partitions -layers [list TopMetal1 $supply_layer]
}

pdngen

# every supply pin on its net, every grid shape reached from the pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are unconnected"
}

write_db $build_dir/3_pdn.odb
