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

# horizontal straps over the whole die, the top's supply pins
add_pdn_stripe -grid core -layer $supply_layer -width $strap_width_tm2 -pitch $strap_pitch_tm2 \
  -offset [expr {$strap_pitch_tm2 / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers [list TopMetal1 $supply_layer]
