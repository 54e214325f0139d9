# outline from the scan netlist
set cell_area 0.0
set macro_area 0.0
set strip_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set strip_height [expr {max($strip_height, [ord::dbu_to_microns [$master getHeight]])}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_height [expr {ceil((2 * $strip_height + $band_height) / $row_height) * $row_height}]
  set core_width [expr {($cell_area + $macro_area) / $target_utilization / $core_height}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# tracks on the cells' grid, horizontal layers at the 0.42 um pitch that
# divides the row, so mirrored copies keep their pins on track
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# memories in two strips, pins towards the band between them
# the macros' pins lie on their bottom edge, so R0 faces them south
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_top [expr {$core_margin_y + $core_height}]
proc place_strip {patterns side orientation} {
  set x $::core_left
  set placed {}
  foreach pattern $patterns {
    foreach inst [$::block getInsts] {
      if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      set width [ord::dbu_to_microns [$master getWidth]]
      set height [ord::dbu_to_microns [$master getHeight]]
      if {$side eq "north"} {
        set y [expr {$::core_top - $height}]
      } else {
        set y $::core_bottom
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      set halo [expr {round($::macro_halo * 1000)}]
      odb::dbBox_create $inst $halo $halo $halo $halo
      lappend placed [list [$inst getName] $x $y [expr {$x + $width}] [expr {$y + $height}]]
      set x [expr {ceil(($x + $width + $::macro_gap) / $::site_width) * $::site_width}]
    }
  }
  return $placed
}
set north [place_strip $north_macros north R0]
set south [place_strip $south_macros south MX]
set placed_macros [lmap macro [concat $north $south] {lindex $macro 0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed_macros [$inst getName]] < 0} {
    error "macro [$inst getName] matches no strip"
  }
}

# no rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# soft blockages over the gaps inside each strip
foreach strip [list $north $south] {
  for {set i 1} {$i < [llength $strip]} {incr i} {
    lassign [lindex $strip [expr {$i - 1}]] name x0 y0 x1 y1
    lassign [lindex $strip $i] name next_x0 next_y0 next_x1 next_y1
    set gap_x0 [expr {$x1 + $macro_halo}]
    set gap_x1 [expr {$next_x0 - $macro_halo}]
    if {$gap_x1 > $gap_x0} {
      create_blockage -region [list $gap_x0 [expr {min($y0, $next_y0)}] $gap_x1 [expr {max($y1, $next_y1)}]] -soft
    }
  }
}

# signal pins on the west edge, between the strips
# groups run south to north in the order of pin_groups, and each pin
# alternates between the two pin layers
set band_bottom [expr {$core_bottom + $strip_height + $macro_halo}]
set band_top [expr {$core_top - $strip_height - $macro_halo}]
set groups {}
set assigned {}
foreach pattern $pin_groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [lsearch -exact $assigned $name] >= 0} {
      continue
    }
    if {[string match $pattern $name]} {
      lappend names $name
      lappend assigned $name
    }
  }
  if {[llength $names] > 0} {
    lappend groups [lsort -dictionary $names]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $assigned [$bterm getName]] < 0} {
    error "pin [$bterm getName] is in no pin group"
  }
}
suppress_message PPL 70
set track 0.42
set group_gap 8
set slots [expr {[llength $assigned] + $group_gap * ([llength $groups] - 1)}]
set pin_pitch [expr {floor(($band_top - $band_bottom) / $slots / $track)}]
if {$pin_pitch < 1} {
  error "[llength $assigned] pins do not fit the band between the strips"
}
set slot [expr {ceil($band_bottom / $track)}]
set layer_index 0
foreach names $groups {
  foreach name $names {
    set y [expr {$slot * $track}]
    place_pin -pin_name $name -layer [lindex $pin_layers $layer_index] \
      -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
    set layer_index [expr {1 - $layer_index}]
    set slot [expr {$slot + $pin_pitch}]
  }
  set slot [expr {$slot + $group_gap * $pin_pitch}]
}

report_design_area
write_db $build_dir/2_floorplan.odb
