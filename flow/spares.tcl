# spare groups on a routed, filled database of either level. run alone, it
# reads SPARES_IN and writes SPARES_OUT; sourced into a session that holds
# the design already, it leaves both to the caller
if {[info exists ::env(SPARES_IN)]} {
  set clock_tree_built 1
  source flow/load.tcl
  read_partition_timing
  load_checkpoint $::env(SPARES_IN)
}
set ::block [ord::get_db_block]
set spares_threads $backend_threads
if {[info exists ::env(SPARES_THREADS)]} {
  set spares_threads $::env(SPARES_THREADS)
}
set_thread_count $spares_threads
set spares_list $build_dir/spares.txt
if {[info exists ::env(SPARES_LIST)]} {
  set spares_list $::env(SPARES_LIST)
}
# a caller that has started incremental global routing itself sets
# SPARES_GLOBAL_ROUTE to 0 and ends it
set spares_global_route 1
if {[info exists ::env(SPARES_GLOBAL_ROUTE)]} {
  set spares_global_route $::env(SPARES_GLOBAL_ROUTE)
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "the database holds spare cells already ([$inst getName])"
  }
}

# group contents, in the order their inputs take the tie cells, and a
# compact group in three rows, whose reach sets the grid
set spare_kinds {sdfrbpq_1 2 nand2_1 2 nor2_1 2 inv_1 2 a21oi_1 1 o21ai_1 1 mux2_1 1 xor2_1 1 buf_4 1 tielo 4 tiehi 1}
set spare_rows {
  {sdfrbpq_1_0 tielo_0 tiehi_0 nand2_1_0 nand2_1_1}
  {sdfrbpq_1_1 tielo_1 nor2_1_0 nor2_1_1 inv_1_0 inv_1_1}
  {a21oi_1_0 o21ai_1_0 tielo_2 mux2_1_0 xor2_1_0 tielo_3 buf_4_0}
}
set tie_fanout 8
set coverage_limit 200.0

proc um {dbu} {
  expr {$dbu / double([$::block getDbUnitsPerMicron])}
}
proc dbu {microns} {
  expr {round($microns * [$::block getDbUnitsPerMicron])}
}
proc master_of {kind} {
  set master [[ord::get_db] findMaster sg13g2_$kind]
  if {$master eq "NULL"} {
    error "no cell sg13g2_$kind in the library"
  }
  return $master
}

# member offsets from the group's centre, and the group's reach: the
# farthest member centre, measured as x plus y
set member_offsets {}
set group_reach 0.0
set widest 0.0
set row_count [llength $spare_rows]
set row_index 0
foreach members $spare_rows {
  set width 0.0
  foreach member $members {
    set width [expr {$width + [um [[master_of [regsub {_[0-9]+$} $member {}]] getWidth]]}]
  }
  set x [expr {-$width / 2}]
  set y [expr {($row_index - ($row_count - 1) / 2.0) * $row_height}]
  foreach member $members {
    set member_width [um [[master_of [regsub {_[0-9]+$} $member {}]] getWidth]]
    set centre_x [expr {$x + $member_width / 2}]
    dict set member_offsets $member [list $centre_x $y]
    set group_reach [expr {max($group_reach, abs($centre_x) + abs($y))}]
    set widest [expr {max($widest, $member_width)}]
    set x [expr {$x + $member_width}]
  }
  incr row_index
}
set layout_members [lsort [dict keys $member_offsets]]
set kind_members {}
dict for {kind count} $spare_kinds {
  for {set i 0} {$i < $count} {incr i} {
    lappend kind_members ${kind}_$i
  }
}
if {$layout_members ne [lsort $kind_members]} {
  error "the group layout does not hold exactly the group's cells"
}
puts [format "spare group: %d cells, reach %.1f um" [llength $kind_members] $group_reach]

# obstacles: macros with their halos, and placement blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set left 0
  set bottom 0
  set right 0
  set top 0
  if {$halo ne "NULL"} {
    set left [$halo xMin]
    set bottom [$halo yMin]
    set right [$halo xMax]
    set top [$halo yMax]
  }
  lappend obstacles [list [um [expr {[$box xMin] - $left}]] [um [expr {[$box yMin] - $bottom}]] \
    [um [expr {[$box xMax] + $right}]] [um [expr {[$box yMax] + $top}]]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# placement areas: each placement group's region, and the rows outside them
set regions {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  dict set regions [$group getName] $boxes
}
proc inside {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  expr {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1}
}
proc area_of {x y} {
  dict for {name boxes} $::regions {
    foreach box $boxes {
      if {[inside $x $y $x $y $box]} {
        return $name
      }
    }
  }
  return main
}

# free row intervals of each area, wide enough for the widest spare
set areas [list main {}]
dict for {name boxes} $regions {
  dict set areas $name {}
}
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  set area main
  dict for {name boxes} $regions {
    foreach region_box $boxes {
      if {[inside $x0 $y0 $x1 $y1 $region_box]} {
        set area $name
      }
    }
  }
  set pieces [list [list $x0 $x1]]
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$oy0 >= $y1 || $oy1 <= $y0} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$ox1 <= $px0 || $ox0 >= $px1} {
        lappend kept $piece
        continue
      }
      if {$ox0 > $px0} {
        lappend kept [list $px0 $ox0]
      }
      if {$ox1 < $px1} {
        lappend kept [list $ox1 $px1]
      }
    }
    set pieces $kept
  }
  set rows_of_area [dict get $areas $area]
  lappend rows_of_area [list $x0 $y0 $x1 $y1 $pieces $row]
  dict set areas $area $rows_of_area
}

# the nearest free place to a point, in the rows of its area, where a
# group fits without its widest cell leaving the interval
proc nearest_free {area x y} {
  set best {}
  set best_distance 0
  foreach row [dict get $::areas $area] {
    lassign $row x0 y0 x1 y1 pieces
    set centre_y [expr {($y0 + $y1) / 2}]
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$px1 - $px0 < $::widest} {
        continue
      }
      set margin [expr {min(($px1 - $px0) / 2, $::group_half_width)}]
      set free_x [expr {min(max($x, $px0 + $margin), $px1 - $margin)}]
      set distance [expr {abs($free_x - $x) + abs($centre_y - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $free_x $centre_y]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "no free row in $area for a spare group"
  }
  return $best
}
set group_half_width 0.0
dict for {member offset} $member_offsets {
  set group_half_width [expr {max($group_half_width, abs([lindex $offset 0]))}]
}

# the grid of each area: the fewest points for which a cell anywhere in the
# area's rows is within the limit of the nearest point, less the group's reach
set budget [expr {$coverage_limit - $group_reach}]
set targets {}
dict for {area rows} $areas {
  if {[llength $rows] == 0} {
    continue
  }
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach row $rows {
    set x0 [expr {min($x0, [lindex $row 0])}]
    set y0 [expr {min($y0, [lindex $row 1])}]
    set x1 [expr {max($x1, [lindex $row 2])}]
    set y1 [expr {max($y1, [lindex $row 3])}]
  }
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set columns 1} {$columns <= 200} {incr columns} {
    set left [expr {$budget - $width / (2.0 * $columns)}]
    if {$left <= 0} {
      continue
    }
    set lines [expr {max(1, int(ceil($height / (2.0 * $left) - 1e-9)))}]
    set worst [expr {$width / (2.0 * $columns) + $height / (2.0 * $lines)}]
    if {$best eq {} || $columns * $lines < [lindex $best 0] * [lindex $best 1]
        || ($columns * $lines == [lindex $best 0] * [lindex $best 1] && $worst < [lindex $best 2])} {
      set best [list $columns $lines $worst]
    }
  }
  lassign $best columns lines worst
  puts [format "grid %s: rows %.2f x %.2f um, %d x %d points, pitch %.1f x %.1f um, %.1f um from a point at most" \
    $area $width $height $columns $lines [expr {$width / $columns}] [expr {$height / $lines}] $worst]

  # a point on a macro, halo or blockage moves to the nearest free rows; one
  # that lands on another group is dropped, since it would cover nothing more
  set area_targets {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + $width * ($column + 0.5) / $columns}]
      set y [expr {$y0 + $height * ($line + 0.5) / $lines}]
      lassign [nearest_free $area $x $y] free_x free_y
      set moved [expr {abs($free_x - $x) + abs($free_y - $y)}]
      set point [list $free_x $free_y $area]
      if {$moved > [expr {$row_height / 2 + 0.01}]} {
        set clash 0
        foreach other $area_targets {
          if {abs([lindex $other 0] - $free_x) + abs([lindex $other 1] - $free_y) < 2 * $group_reach} {
            set clash 1
          }
        }
        if {$clash} {
          puts [format "grid %s: point at %.1f %.1f dropped, its free place %.1f %.1f holds a group" $area $x $y $free_x $free_y]
          continue
        }
        puts [format "grid %s: point at %.1f %.1f moved %.1f um to %.1f %.1f" $area $x $y $moved $free_x $free_y]
      }
      lappend area_targets $point
    }
  }
  lappend targets {*}$area_targets
}

# every standard cell to cover, by centre
set covered_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match sg13g2_fill_* $name] || [string match *tap* $name]} {
    continue
  }
  set box [$inst getBBox]
  lappend covered_cells [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# coverage: each cell's distance to the nearest group, from the group's
# target plus its reach before legalization, and from its farthest member
# after it. a group's farthest member is the largest of the four corner
# sums, so a cell costs four terms a group
proc extremes {points} {
  set extremes {}
  foreach signs {{1 1} {1 -1} {-1 1} {-1 -1}} {
    lassign $signs sx sy
    set low 1e18
    foreach point $points {
      set low [expr {min($low, $sx * [lindex $point 0] + $sy * [lindex $point 1])}]
    }
    lappend extremes $low
  }
  return $extremes
}
proc group_distance {x y extremes} {
  lassign $extremes a b c d
  expr {max($x + $y - $a, $x - $y - $b, -$x + $y - $c, -$x - $y - $d)}
}
proc target_extremes {target} {
  lassign $target x y
  set points {}
  dict for {member offset} $::member_offsets {
    lappend points [list [expr {$x + [lindex $offset 0]}] [expr {$y + [lindex $offset 1]}]]
  }
  extremes $points
}
proc worst_cell {distances} {
  set worst -1
  set worst_index -1
  set index 0
  foreach distance $distances {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  list $worst $worst_index
}
proc nearest_distances {cells group_extremes} {
  set distances {}
  foreach cell $cells {
    lassign $cell x y
    set best 1e18
    foreach extremes $group_extremes {
      set best [expr {min($best, [group_distance $x $y $extremes])}]
    }
    lappend distances $best
  }
  return $distances
}
proc update_distances {cells distances extremes} {
  set updated {}
  foreach cell $cells distance $distances {
    lassign $cell x y
    lappend updated [expr {min($distance, [group_distance $x $y $extremes])}]
  }
  return $updated
}

# a group goes where the coverage would still fail, at the free place
# nearest the farthest cell
set distances [nearest_distances $covered_cells [lmap target $targets {target_extremes $target}]]
while 1 {
  lassign [worst_cell $distances] worst index
  if {$worst <= $coverage_limit} {
    break
  }
  lassign [lindex $covered_cells $index] x y
  set area [area_of $x $y]
  lassign [nearest_free $area $x $y] free_x free_y
  puts [format "coverage: cell at %.1f %.1f is %.1f um from a group, group added at %.1f %.1f" $x $y $worst $free_x $free_y]
  lappend targets [list $free_x $free_y $area]
  set distances [update_distances $covered_cells $distances [target_extremes [lindex $targets end]]]
  if {[lindex $distances $index] > $coverage_limit} {
    error [format "no free place covers the cell at %.1f %.1f" $x $y]
  }
}
puts [format "coverage before legalization: %d groups, %.1f um at most" [llength $targets] [lindex [worst_cell $distances] 0]]

# fill out, and incremental global routing from here
remove_fillers
if {$spares_global_route} {
  set_routing_layers -signal [join $route_layers -]
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# free sites of each row once the fill is out, in database units
set row_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
set free_sites {}
set row_id 0
dict for {area rows} $areas {
  set records {}
  foreach record $rows {
    lassign $record x0 y0 x1 y1 pieces row
    set box [$row getBBox]
    set occupied {}
    if {[dict exists $row_cells [$box yMin]]} {
      set occupied [lsort -integer -index 0 [dict get $row_cells [$box yMin]]]
    }
    set gaps {}
    foreach piece $pieces {
      set start [dbu [lindex $piece 0]]
      set end [dbu [lindex $piece 1]]
      foreach cell $occupied {
        lassign $cell cell_x0 cell_x1
        if {$cell_x1 <= $start || $cell_x0 >= $end} {
          continue
        }
        if {$cell_x0 > $start} {
          lappend gaps [list $start $cell_x0]
        }
        set start [expr {max($start, $cell_x1)}]
      }
      if {$end > $start} {
        lappend gaps [list $start $end]
      }
    }
    dict set free_sites $row_id $gaps
    lappend records [list $row_id [$box yMin] [$box yMax] [$row getOrient] [lindex [$row getOrigin] 0] \
      [[$row getSite] getWidth]]
    incr row_id
  }
  dict set area_rows $area [lsort -integer -index 1 $records]
}

# a cell goes to the free sites nearest the group's centre, measured from
# its own centre, and takes them
proc take_sites {inst area centre_x centre_y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost 0
  foreach record [dict get $::area_rows $area] {
    lassign $record id y0 y1 orient origin site
    set dy [expr {abs(($y0 + $y1) / 2 - $centre_y)}]
    if {$best ne {} && $dy >= $best_cost} {
      continue
    }
    set index 0
    foreach gap [dict get $::free_sites $id] {
      lassign $gap gap_x0 gap_x1
      if {$gap_x1 - $gap_x0 >= $width} {
        set x [expr {$origin + round(($centre_x - $width / 2.0 - $origin) / double($site)) * $site}]
        if {$x < $gap_x0} {
          set x [expr {$origin + int(ceil(($gap_x0 - $origin) / double($site))) * $site}]
        }
        if {$x + $width > $gap_x1} {
          set x [expr {$origin + int(floor(($gap_x1 - $width - $origin) / double($site))) * $site}]
        }
        if {$x >= $gap_x0 && $x + $width <= $gap_x1} {
          set cost [expr {abs($x + $width / 2 - $centre_x) + $dy}]
          if {$best eq {} || $cost < $best_cost} {
            set best [list $id $index $x $y0 $orient]
            set best_cost $cost
          }
        }
      }
      incr index
    }
  }
  if {$best eq {}} {
    error "no free sites for [$inst getName] in $area"
  }
  lassign $best id index x y orient
  claim_sites $inst $id $x $y $orient
}
proc claim_sites {inst id x y orient} {
  set width [[$inst getMaster] getWidth]
  set gaps [dict get $::free_sites $id]
  set index 0
  foreach gap $gaps {
    lassign $gap gap_x0 gap_x1
    if {$x >= $gap_x0 && $x + $width <= $gap_x1} {
      break
    }
    incr index
  }
  if {$index == [llength $gaps]} {
    error "no free gap holds [$inst getName] at $x $y"
  }
  set pieces {}
  if {$x > $gap_x0} {
    lappend pieces [list $gap_x0 $x]
  }
  if {$x + $width < $gap_x1} {
    lappend pieces [list [expr {$x + $width}] $gap_x1]
  }
  dict set ::free_sites $id [lreplace $gaps $index $index {*}$pieces]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# the flip-flops of a group: of the free places nearest its target, the two
# nearest to the farthest of the cells that the group serves. the kit's
# flip-flop is 35 sites wide, and in the densest rows such gaps are scarce
set flop_candidates 40
proc flop_places {area centre_x centre_y reach} {
  set width [[master_of sdfrbpq_1] getWidth]
  set places {}
  foreach record [dict get $::area_rows $area] {
    lassign $record id y0 y1 orient origin site
    set y_mid [expr {($y0 + $y1) / 2}]
    set dy [expr {abs($y_mid - $centre_y)}]
    if {$dy > $reach} {
      continue
    }
    foreach gap [dict get $::free_sites $id] {
      lassign $gap gap_x0 gap_x1
      if {$gap_x1 - $gap_x0 < $width} {
        continue
      }
      set first [expr {$origin + int(ceil(($gap_x0 - $origin) / double($site))) * $site}]
      set last [expr {$origin + int(floor(($gap_x1 - $width - $origin) / double($site))) * $site}]
      set x [expr {$origin + round(($centre_x - $width / 2.0 - $origin) / double($site)) * $site}]
      set x [expr {min(max($x, $first), $last)}]
      if {$x < $first} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $centre_x) + $dy}]
      if {$cost > $reach} {
        continue
      }
      lappend places [list $cost $id $x $y0 $orient $y_mid]
      # a gap for two takes the second beside the first
      foreach other [list [expr {$x + $width}] [expr {$x - $width}]] {
        if {$other >= $first && $other <= $last} {
          lappend places [list [expr {abs($other + $width / 2 - $centre_x) + $dy}] $id $other $y0 $orient $y_mid]
          break
        }
      }
    }
  }
  return $places
}
proc take_flop_pair {flops area centre_x centre_y cells} {
  set width [[[lindex $flops 0] getMaster] getWidth]
  set places [flop_places $area $centre_x $centre_y 1e15]
  set places [lrange [lsort -real -index 0 $places] 0 [expr {$::flop_candidates - 1}]]
  if {[llength $places] < 2} {
    error "no free places for two flip-flops in $area"
  }
  # the farthest cell from a place is the largest of four corner sums
  lassign [extremes $cells] a b c d
  set half [expr {$width / 2}]
  set ranked {}
  set index 0
  foreach place $places {
    lassign $place cost id x y orient mid
    set far [expr {max($x + $half + $mid - $a, $x + $half - $mid - $b, -$x - $half + $mid - $c, -$x - $half - $mid - $d)}]
    lappend ranked [list $far $index]
    incr index
  }
  set best {}
  foreach item [lsort -real -index 0 $ranked] {
    set index [lindex $item 1]
    lassign [lindex $places $index] cost id x
    if {[llength $best] == 1} {
      lassign [lindex $places [lindex $best 0]] cost_0 id_0 x_0
      if {$id_0 == $id && abs($x_0 - $x) < $width} {
        continue
      }
    }
    lappend best $index
    if {[llength $best] == 2} {
      break
    }
  }
  foreach flop $flops index $best {
    lassign [lindex $places $index] cost id x y orient
    claim_sites $flop $id $x $y $orient
  }
}

# groups: cells on free sites around their targets, widest first, inputs on
# the group's ties, outputs open
set group_width [expr {max(2, [string length [expr {[llength $targets] + 9}]])}]
set group_insts {}
set next_group 0
proc create_group {target {cells {}} {fixed_flops {}}} {
  lassign $target target_x target_y area
  set group_name [format "spare_g%0*d" $::group_width $::next_group]
  incr ::next_group
  set insts {}
  foreach member $::kind_members {
    set kind [regsub {_[0-9]+$} $member {}]
    dict set insts $member [odb::dbInst_create $::block [master_of $kind] ${group_name}_$member]
  }
  set by_width [lsort -integer -decreasing -index 1 [lmap member $::kind_members {
    list $member [[[dict get $insts $member] getMaster] getWidth]
  }]]
  set flops [lmap member $::kind_members {expr {[string match sdfrbpq_* $member] ? [dict get $insts $member] : [continue]}}]
  if {[llength $fixed_flops] > 0} {
    foreach flop $flops place $fixed_flops {
      lassign $place cost id x y orient
      claim_sites $flop $id $x $y $orient
    }
  } elseif {[llength $cells] > 0} {
    take_flop_pair $flops $area [dbu $target_x] [dbu $target_y] [lmap cell $cells {list [dbu [lindex $cell 0]] [dbu [lindex $cell 1]]}]
  }
  foreach item $by_width {
    set inst [dict get $insts [lindex $item 0]]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      take_sites $inst $area [dbu $target_x] [dbu $target_y]
    }
  }
  set low_ties [lsort [lmap member $::kind_members {expr {[string match tielo_* $member] ? $member : [continue]}}]]
  set tie_index 0
  set tie_loads 0
  set low_net {}
  set high_net {}
  foreach member $::kind_members {
    if {[string match tie* $member]} {
      continue
    }
    set inst [dict get $insts $member]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getName] eq "RESET_B"} {
        if {$high_net eq {}} {
          set high_net [odb::dbNet_create $::block ${group_name}_high_0]
          [[dict get $insts tiehi_0] findITerm L_HI] connect $high_net
        }
        $iterm connect $high_net
        continue
      }
      if {$low_net eq {} || $tie_loads == $::tie_fanout} {
        if {$tie_index >= [llength $low_ties]} {
          error "$group_name: more low inputs than its ties can take"
        }
        set tie [lindex $low_ties $tie_index]
        set low_net [odb::dbNet_create $::block ${group_name}_low_$tie_index]
        [[dict get $insts $tie] findITerm L_LO] connect $low_net
        incr tie_index
        set tie_loads 0
      }
      $iterm connect $low_net
      incr tie_loads
    }
  }
  if {$area ne "main"} {
    set group [$::block findGroup $area]
    dict for {member inst} $insts {
      $group addInst $inst
    }
  }
  dict set ::group_insts $group_name $insts
  return $group_name
}

# legalization of the new groups alone, every other cell locked
proc legalize_groups {names} {
  set movable {}
  foreach name $names {
    foreach inst [dict values [dict get $::group_insts $name]] {
      dict set movable [$inst getName] 1
    }
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
proc placed_extremes {name} {
  set points {}
  foreach inst [dict values [dict get $::group_insts $name]] {
    set box [$inst getBBox]
    lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  extremes $points
}

set start_locations {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set start_locations [$inst getName] [list $x $y [$inst getOrient]]
}
# cells with few flip-flop places near them come first: the cells whose
# second nearest place is farthest get a group of their own, on the pair of
# places that serves most such cells, ahead of the grid
set seed_margin 40.0
set small_reach 12.0
set flop_width [[master_of sdfrbpq_1] getWidth]
set tile 100.0
proc place_tiles {area} {
  set tiles {}
  foreach record [dict get $::area_rows $area] {
    lassign $record id y0 y1
    set y_mid [um [expr {($y0 + $y1) / 2}]]
    foreach gap [dict get $::free_sites $id] {
      lassign $gap gap_x0 gap_x1
      set count [expr {($gap_x1 - $gap_x0) / $::flop_width}]
      if {$count < 1} {
        continue
      }
      set low [expr {[um $gap_x0] + [um $::flop_width] / 2}]
      set high [expr {[um $gap_x1] - [um $::flop_width] / 2}]
      set key "[expr {int(($low + $high) / 2 / $::tile)}] [expr {int($y_mid / $::tile)}]"
      dict lappend tiles $key [list $low $high $y_mid [expr {min($count, 2)}]]
    }
  }
  return $tiles
}
set hardness {}
set area_tiles {}
foreach area [dict keys $areas] {
  if {[llength [dict get $areas $area]] > 0} {
    dict set area_tiles $area [place_tiles $area]
  }
}
set index 0
foreach cell $covered_cells {
  lassign $cell x y
  set area [area_of $x $y]
  set tiles [dict get $area_tiles $area]
  set first 1e18
  set second 1e18
  set tile_x [expr {int($x / $tile)}]
  set tile_y [expr {int($y / $tile)}]
  for {set i -2} {$i <= 2} {incr i} {
    for {set j -2} {$j <= 2} {incr j} {
      set key "[expr {$tile_x + $i}] [expr {$tile_y + $j}]"
      if {![dict exists $tiles $key]} {
        continue
      }
      foreach place [dict get $tiles $key] {
        lassign $place low high y_mid count
        set distance [expr {max(0, $low - $x, $x - $high) + abs($y_mid - $y)}]
        for {set k 0} {$k < $count} {incr k} {
          if {$distance < $first} {
            set second $first
            set first $distance
          } elseif {$distance < $second} {
            set second $distance
          }
        }
      }
    }
  }
  if {$second > $coverage_limit - $seed_margin} {
    lappend hardness [list $index $second]
  }
  incr index
}
set hard_cells [lsort -real -decreasing -index 1 $hardness]
puts [format "seeds: %d cells have their second flip-flop place beyond %.0f um" [llength $hard_cells] [expr {$coverage_limit - $seed_margin}]]
set hard_covered {}
set seed_groups {}
foreach item $hard_cells {
  lassign $item index second
  if {[dict exists $hard_covered $index]} {
    continue
  }
  lassign [lindex $covered_cells $index] x y
  set area [area_of $x $y]
  set places [flop_places $area [dbu $x] [dbu $y] [dbu [expr {$coverage_limit - $small_reach}]]]
  set near {}
  foreach other $hard_cells {
    set other_index [lindex $other 0]
    lassign [lindex $covered_cells $other_index] other_x other_y
    if {![dict exists $hard_covered $other_index] && abs($other_x - $x) + abs($other_y - $y) <= 2 * $coverage_limit} {
      lappend near [list $other_index [dbu $other_x] [dbu $other_y]]
    }
  }
  set reach [dbu [expr {$coverage_limit - $small_reach}]]
  set half [expr {$flop_width / 2}]
  set best {}
  set best_count -1
  set best_cost 0
  for {set i 0} {$i < [llength $places]} {incr i} {
    lassign [lindex $places $i] cost_i id_i x_i y_i orient_i mid_i
    for {set j [expr {$i + 1}]} {$j < [llength $places]} {incr j} {
      lassign [lindex $places $j] cost_j id_j x_j y_j orient_j mid_j
      if {$id_i == $id_j && abs($x_i - $x_j) < $flop_width} {
        continue
      }
      set count 0
      foreach other $near {
        lassign $other other_index other_x other_y
        if {abs($x_i + $half - $other_x) + abs($mid_i - $other_y) <= $reach
            && abs($x_j + $half - $other_x) + abs($mid_j - $other_y) <= $reach} {
          incr count
        }
      }
      set cost [expr {max($cost_i, $cost_j)}]
      if {$count > $best_count || ($count == $best_count && $cost < $best_cost)} {
        set best [list [lindex $places $i] [lindex $places $j]]
        set best_count $count
        set best_cost $cost
      }
    }
  }
  if {$best eq {}} {
    continue
  }
  # the other cells of the group go halfway from the cell to the middle of
  # the two flip-flops
  lassign $best first_place second_place
  set centre_x [expr {([um [expr {([lindex $first_place 2] + [lindex $second_place 2]) / 2 + $half}]] + $x) / 2}]
  set centre_y [expr {([um [expr {([lindex $first_place 5] + [lindex $second_place 5]) / 2}]] + $y) / 2}]
  set name [create_group [list $centre_x $centre_y $area] {} $best]
  lappend seed_groups $name
  set extremes [placed_extremes $name]
  foreach other $near {
    lassign [lindex $covered_cells [lindex $other 0]] other_x other_y
    if {[group_distance $other_x $other_y $extremes] <= $coverage_limit} {
      dict set hard_covered [lindex $other 0] 1
    }
  }
  puts [format "seed %s: for the cell at %.1f %.1f, flip-flops %.1f um away, %d such cells served" $name $x $y [um $best_cost] $best_count]
}

# the grid's groups serve the cells nearest them that no seed serves
set seed_extremes [lmap name $seed_groups {placed_extremes $name}]
set served {}
foreach cell $covered_cells {
  if {[llength $seed_extremes] > 0} {
    lassign $cell x y
    set seed_distance 1e18
    foreach extremes $seed_extremes {
      set seed_distance [expr {min($seed_distance, [group_distance $x $y $extremes])}]
    }
    if {$seed_distance <= $coverage_limit} {
      continue
    }
  }
  lassign $cell x y
  set best 0
  set best_distance 1e18
  set index 0
  foreach target $targets {
    set distance [expr {abs([lindex $target 0] - $x) + abs([lindex $target 1] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  dict lappend served $best $cell
}
set new_groups {}
set index 0
foreach target $targets {
  set cells [list [lrange $target 0 1]]
  if {[dict exists $served $index]} {
    lappend cells {*}[dict get $served $index]
  }
  lappend new_groups [create_group $target $cells]
  incr index
}
set targets_of [dict create]
foreach name $new_groups target $targets {
  dict set targets_of $name $target
}
legalize_groups [concat $seed_groups $new_groups]

# how far legalization took each group from its target
foreach name $new_groups {
  lassign [dict get $targets_of $name] target_x target_y
  set spread [group_distance $target_x $target_y [placed_extremes $name]]
  puts [format "legalized %s: farthest member %.1f um from its target" $name $spread]
}

# coverage on the legal places, and a group more where it fails. a cell
# that even a group of its own leaves beyond the limit is given up, since
# the free gaps for the flip-flops near it are taken or too far
set distances [nearest_distances $covered_cells [lmap name [dict keys $group_insts] {placed_extremes $name}]]
set given_up {}
proc worst_open {distances} {
  set worst -1
  set worst_index -1
  set index 0
  foreach distance $distances {
    if {$distance > $worst && ![dict exists $::given_up $index]} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  list $worst $worst_index
}
for {set round 0} {$round < 100} {incr round} {
  lassign [worst_open $distances] worst index
  if {$worst <= $coverage_limit} {
    break
  }
  lassign [lindex $covered_cells $index] x y
  set area [area_of $x $y]
  lassign [nearest_free $area $x $y] free_x free_y
  set failing {}
  foreach cell $covered_cells distance $distances {
    if {$distance > $coverage_limit && abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) <= $coverage_limit / 4} {
      lappend failing $cell
    }
  }
  set saved_sites $free_sites
  set name [create_group [list $free_x $free_y $area] $failing]
  legalize_groups [list $name]
  set updated [update_distances $covered_cells $distances [placed_extremes $name]]
  if {[lindex $updated $index] <= $coverage_limit} {
    puts [format "coverage: cell at %.1f %.1f was %.1f um from a group, %s added at %.1f %.1f, now %.1f um" \
      $x $y $worst $name $free_x $free_y [lindex $updated $index]]
    set distances $updated
    continue
  }

  # a group that leaves its cell beyond the limit goes again
  puts [format "coverage: cell at %.1f %.1f stays %.1f um from a complete group, since a group of its own would be %.1f um" \
    $x $y $worst [lindex $updated $index]]
  foreach inst [dict values [dict get $group_insts $name]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_* [$net getName]]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  dict unset group_insts $name
  incr next_group -1
  set free_sites $saved_sites
  dict set given_up $index 1
}
lassign [worst_cell $distances] worst index
set over [llength [lmap distance $distances {expr {$distance > $coverage_limit ? 1 : [continue]}}]]
puts [format "coverage: %d groups, %.1f um at most from a cell to its nearest group's farthest member, %d cells beyond %.0f um" \
  [dict size $group_insts] $worst $over $coverage_limit]
check_placement -verbose

# no other cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_locations $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[list $x $y [$inst getOrient]] ne [dict get $start_locations $name]} {
    puts "moved: $name"
    incr moved
  }
}
if {$moved > 0} {
  error "$moved cells of the start database moved"
}

# supplies before dont_touch, which keeps global_connect off a cell
global_connect
set open_supplies 0
dict for {name insts} $group_insts {
  foreach inst [dict values $insts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_supplies
      }
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies spare supply pins are open"
}

# dont_touch on the gates and the ties, so that repair leaves them. the
# flip-flops stay free, because a dont_touch flip-flop stops the clock tree
# builder (ODB-0370) in a later stage that builds one. the tie nets stay
# free too: a tie net across a group is long enough to need an antenna
# diode, and the repair stops on a dont_touch net (ODB-0373)
set tie_nets {}
dict for {name insts} $group_insts {
  dict for {member inst} $insts {
    if {![string match sdfrbpq_* $member]} {
      $inst setDoNotTouch 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set tie_nets [$net getName] 1
      }
    }
  }
}
set tie_nets [dict size $tie_nets]

if {$spares_global_route} {
  global_route -end_incremental -congestion_report_file $build_dir/spares_congestion.rpt
}

# the list for hand-off: group, kind, instance, origin in um
set handle [open $spares_list w]
dict for {name insts} $group_insts {
  dict for {member inst} $insts {
    lassign [$inst getLocation] x y
    puts $handle [format "%s %s %s %.2f %.2f" [string range $name 6 end] [regsub {_[0-9]+$} $member {}] \
      [$inst getName] [um $x] [um $y]]
  }
}
close $handle
set cells_added [expr {[dict size $group_insts] * [llength $kind_members]}]
puts "spares: [dict size $group_insts] groups, $cells_added cells added, 0 moved, $tie_nets tie nets"

if {[info exists ::env(SPARES_OUT)]} {
  write_db $::env(SPARES_OUT)
}
