# outline from the channel abstract: two copies on each side of the column,
# north and south copies apart by the plain channel
set channel [[ord::get_db] findMaster das_channel]
set channel_width [ord::dbu_to_microns [$channel getWidth]]
set channel_height [ord::dbu_to_microns [$channel getHeight]]
set die_width [expr {2 * $channel_width + $column_width}]
set die_height [expr {2 * $channel_height + $channel_gap}]
puts [format "outline: channel %.2f x %.2f um, column %.2f um, die %.2f x %.2f um" \
  $channel_width $channel_height $column_width $die_width $die_height]

# the core keeps a row clear of the south and north edges, so that no rail
# or its vias leaves the die, while the channel copies reach the edges
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin_y $die_width [expr {$die_height - $core_margin_y}]]

# tracks as in the channel, so its pins land on the top's tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# channel copies, each with its interface edge on the column, set in the
# database because place_macro refuses them past the core's margin rows
set column_left $channel_width
set column_right [expr {$channel_width + $column_width}]
set north_y [expr {$channel_height + $channel_gap}]
foreach {name orientation row side} $channel_instances {
  set x [expr {$side eq "west" ? 0 : $column_right}]
  set y [expr {$row eq "south" ? 0 : $north_y}]
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# code memory at the north end of the column, pins facing south, with rows
# between its halo and the north edge for the skid buffer at the trc_ pins
set code_top [expr {$die_height - $core_margin_y - $skid_rows * $row_height - $macro_halo}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] >= 0} {
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set x [expr {floor(($column_left + ($column_width - $width) / 2) / $site_width) * $site_width}]
    set y [expr {$code_top - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {round($macro_halo * 1000)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# rows only in the column, clear of the halos, so the plain channels stay empty
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# skid buffer in the rows north of the code memory, at the trc_ pins
set region [odb::dbRegion_create $block north_pins]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [ord::microns_to_dbu [expr {$column_left + $macro_halo}]] [ord::microns_to_dbu [expr {$code_top + $macro_halo}]] \
  [ord::microns_to_dbu [expr {$column_right - $macro_halo}]] [ord::microns_to_dbu [expr {$die_height - $core_margin_y}]]

# the group takes the skid buffer's registers by name, the cells that drive
# the trc_ outputs and those that trc_ready drives, and then every gate or
# tie whose loads are all in the group already
set north_insts {}
foreach inst [$block getInsts] {
  foreach pattern $north_cells {
    if {[string match $pattern [$inst getName]]} {
      dict set north_insts [$inst getName] $inst
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pattern $north_pins {
    if {[string match $pattern [$bterm getName]]} {
      foreach iterm [[$bterm getNet] getITerms] {
        dict set north_insts [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
}
set pending [dict values $north_insts]
while {[llength $pending] > 0} {
  set pending [lassign $pending member]
  foreach iterm [$member getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $north_insts [$inst getName]] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    set owned 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$output getNet] getBTerms]] > 0} {
        set owned 0
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && ![dict exists $north_insts [[$load getInst] getName]]} {
          set owned 0
        }
      }
    }
    if {$owned} {
      dict set north_insts [$inst getName] $inst
      lappend pending $inst
    }
  }
}
set group [odb::dbGroup_create $region north_pins]
dict for {name inst} $north_insts {
  $group addInst $inst
}
if {[dict size $north_insts] == 0} {
  error "no cell matches $north_cells or connects to $north_pins"
}
puts "north of the code memory: [dict size $north_insts] cells"

# pins on the column's south and north edges, on the vertical layers
suppress_message PPL 70
proc place_edge {patterns y} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  set span [expr {$::column_width - 2 * $::macro_halo}]
  set pitch [expr {floor($span / ([llength $names] + 1) / $::site_width) * $::site_width}]
  set x [expr {ceil(($::column_left + $::macro_halo) / $::site_width) * $::site_width}]
  set layer_index 0
  foreach name $names {
    set x [expr {$x + $pitch}]
    place_pin -pin_name $name -layer [lindex $::pin_layers $layer_index] \
      -location [list $x $y] -pin_size {0.2 1.0} -force_to_die_boundary
    set layer_index [expr {1 - $layer_index}]
  }
  return $names
}
set placed_pins [concat [place_edge $south_pins 0] [place_edge $north_pins $die_height]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "pin [$bterm getName] is on neither edge"
  }
}

report_design_area
write_db $build_dir/2_floorplan.odb
