source flow/load.tcl
load_checkpoint $build_dir/2_floorplan.odb

# supply nets, the code memory's array supply joined to VDD as in the channel
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# column grid as in the channel, under horizontal TopMetal2 straps over the
# whole die, which are the top's supply pins
define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width_m5 -pitch $strap_pitch_m5 \
  -offset [expr {2.5 * $row_height - $strap_width_m5 / 2}]

# vertical straps in pairs, at the pitch nearest the nominal one that puts a
# pair over each strip of rows beside the code memory, since those rows meet
# no other strap
set column_left [ord::dbu_to_microns [[[ord::get_db] findMaster das_channel] getWidth]]
set column_right [expr {$column_left + $column_width}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set code_left [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set code_right [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
}
set left_rows [expr {($column_left + $code_left) / 2}]
set right_rows [expr {($code_right + $column_right) / 2}]
set pair_pitch [expr {($right_rows - $left_rows) / round(($right_rows - $left_rows) / $strap_pitch_tm1)}]
set pair_pitch [expr {round($pair_pitch / 0.01) * 0.01}]
set pair_width [expr {2 * $strap_width_tm1 + $strap_spacing_tm1}]
set pair_offset [expr {round(fmod($left_rows - $pair_width / 2, $pair_pitch) / 0.01) * 0.01}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 -pitch $pair_pitch \
  -spacing $strap_spacing_tm1 -offset $pair_offset

add_pdn_stripe -grid core -layer $supply_layer -width $strap_width_tm2 -pitch $strap_pitch_tm2 \
  -offset [expr {$strap_pitch_tm2 / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers [list TopMetal1 $supply_layer]

# code memory, crossed by Metal5 straps as in the channel
define_pdn_grid -name memories -macro -cells $sram_masters -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# channel copies, joined where the TopMetal2 straps cross their TopMetal1 pins
define_pdn_grid -name channels -macro -cells {das_channel} -grid_over_boundary
add_pdn_connect -grid channels -layers [list TopMetal1 $supply_layer]

pdngen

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
