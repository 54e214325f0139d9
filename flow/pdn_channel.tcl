# vertical straps in pairs, one pair over the gap between the first two
# memories of a strip, since the rows in that gap meet no other strap
set core [$block getCoreArea]
set strip {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [$core yMin]} {
    lappend strip [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set strip [lsort -integer -index 0 $strip]
set gap_left [ord::dbu_to_microns [lindex $strip 0 1]]
set gap_right [ord::dbu_to_microns [lindex $strip 1 0]]
set pair_width [expr {2 * $strap_width_tm1 + $strap_spacing_tm1}]
set core_left [ord::dbu_to_microns [$core xMin]]
set pair_offset [expr {fmod(($gap_left + $gap_right - $pair_width) / 2 - $core_left, $strap_pitch_tm1)}]
add_pdn_stripe -grid core -layer $supply_layer -width $strap_width_tm1 -pitch $strap_pitch_tm1 \
  -spacing $strap_spacing_tm1 -offset $pair_offset -extend_to_boundary

# rails and Metal5 straps run parallel, so each connects to the vertical straps
add_pdn_connect -grid core -layers [list Metal1 $supply_layer]
add_pdn_connect -grid core -layers [list Metal5 $supply_layer]
