set settings_file $::env(CHECK_SETTINGS)
set global_db_file $::env(CHECK_GLOBAL_DB)
set placed_db_file $::env(CHECK_PLACED_DB)
source $settings_file

# the specification's floorplan and scan targets
set least_halo 20.0
set track_pitch 0.42
set longest_chain 300
set top_signal_layer Metal5
if {$top eq "das_channel"} {
  set utilization_target 56.0
  set utilization_tolerance 1.0
  set pin_edge west
  set allowed_pin_layers {Metal3 Metal5}
  set north_orientation R0
  set south_orientation MX
  set chain_count 8
  set supply_pin_layer TopMetal1
} else {
  set expected_channels {u_ch1 R0 north east u_ch0 MY north west u_ch3 MX south east u_ch2 R180 south west}
  set widest_plain_channel 25.0
  set north_pin_patterns {trc_*}
  set supply_pin_layer TopMetal2
  set chain_count 18
  set first_top_chain 32
  set channel_chains 8
  set synchronizer_first_stages {*u_sync_*.stage* *u_rst_*.stage_reg}
}

set failures 0
proc verdict {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}
proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

# utilization on the globally placed database
if {$top eq "das_channel"} {
  set global_db [odb::dbDatabase_create]
  odb::read_db $global_db $global_db_file
  set global_block [[$global_db getChip] getBlock]
  set used 0.0
  foreach inst [$global_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$global_block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * $used / $core_area}]
  verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    [format "%.2f%% of the core on the globally placed database, target %.0f%%" $utilization $utilization_target]
  verdict [expr {abs(100.0 * $target_utilization - $utilization_target) < 0.01}] utilization_setting \
    [format "the flow sizes the outline for %.1f%%" [expr {100.0 * $target_utilization}]]
  odb::dbDatabase_destroy $global_db
}

# the rest on the placed database
read_db $placed_db_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] > 0}] macros "[llength $macros] macros found"

# halos and keep-outs
verdict [expr {$macro_halo >= $least_halo}] halo_setting "the flow asks for $macro_halo um"
foreach macro $macros {
  set halo [$macro getHalo]
  if {$halo eq "NULL"} {
    verdict 0 halo/[$macro getName] "no halo"
    continue
  }
  set smallest [microns [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]]
  verdict [expr {$smallest >= $least_halo}] halo/[$macro getName] "$smallest um on its narrowest side"
}
set keep_out [expr {round($least_halo * 1000)}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set zone [$macro getBBox]
    if {[$box xMax] > [$zone xMin] - $keep_out && [$box xMin] < [$zone xMax] + $keep_out &&
        [$box yMax] > [$zone yMin] - $keep_out && [$box yMin] < [$zone yMax] + $keep_out} {
      lappend intruders [$inst getName]
    }
  }
}
verdict [expr {[llength $intruders] == 0}] keep_out \
  "[llength $intruders] cells within $least_halo um of a macro [lrange $intruders 0 4]"

if {$top eq "das_channel"} {
  # macro orientation and strips, with the pins of every memory facing the band
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[string match u_raw0.* $name] || [string match u_bank0.* $name]} {
      set ok [expr {[$macro getOrient] eq $north_orientation && [$box yMax] == [$core yMax]}]
      verdict $ok orientation/$name "[$macro getOrient] on the north core edge, expected $north_orientation"
    } elseif {[string match u_raw1.* $name] || [string match u_bank1.* $name]} {
      set ok [expr {[$macro getOrient] eq $south_orientation && [$box yMin] == [$core yMin]}]
      verdict $ok orientation/$name "[$macro getOrient] on the south core edge, expected $south_orientation"
    } else {
      verdict 0 orientation/$name "belongs to no strip"
    }
  }
  foreach strip {0 1} {
    set raw [lsearch -inline -glob [lmap macro $macros {list [$macro getName] [[$macro getBBox] xMin]}] u_raw$strip.*]
    set bank [lsearch -inline -glob [lmap macro $macros {list [$macro getName] [[$macro getBBox] xMin]}] u_bank$strip.*]
    verdict [expr {[llength $raw] == 2 && [llength $bank] == 2 && [lindex $raw 1] < [lindex $bank 1]}] \
      raw_buffer_west/$strip "raw buffer west of its frame bank"
  }

  # signal pins
  verdict [expr {$pin_side eq $pin_edge && [lsort $pin_layers] eq [lsort $allowed_pin_layers]}] pin_setting \
    "pins on the $pin_side edge, on $pin_layers"
  set tracks [dict create]
  foreach grid [$block getTrackGrids] {
    dict set tracks [[$grid getTechLayer] getName] [lindex [$grid getGridY] 0]
  }
  set misplaced {}
  set pin_count 0
  set lowest_other ""
  set highest_code ""
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_count
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
      lappend misplaced "$name (not one shape)"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set pitch [expr {round($track_pitch * 1000)}]
    if {$layer ni $allowed_pin_layers} {
      lappend misplaced "$name (on $layer)"
    } elseif {[$box xMin] != [$die xMin]} {
      lappend misplaced "$name (off the west edge)"
    } elseif {![dict exists $tracks $layer] || ($centre - [dict get $tracks $layer]) % $pitch != 0} {
      lappend misplaced "$name (off track)"
    }
    if {[string match code_* $name]} {
      if {$highest_code eq "" || $centre > $highest_code} {
        set highest_code $centre
      }
    } elseif {$lowest_other eq "" || $centre < $lowest_other} {
      set lowest_other $centre
    }
  }
  verdict [expr {$pin_count > 0 && [llength $misplaced] == 0}] pins \
    "$pin_count signal pins, [llength $misplaced] off the west edge or its Metal3 and Metal5 tracks [lrange $misplaced 0 4]"
  verdict [expr {$highest_code ne "" && $lowest_other ne "" && $highest_code < $lowest_other}] code_pins_south \
    "code pins below every other pin group"
} else {
  # channel copies, each with its interface edge on the column
  verdict [expr {$channel_instances eq $expected_channels}] channel_setting "the flow places $channel_instances"
  set copies {}
  set others {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "das_channel"} {
      dict set copies [$macro getName] $macro
    } else {
      lappend others $macro
    }
  }
  set column_left [$die xMin]
  set column_right [$die xMax]
  foreach {name orientation row side} $expected_channels {
    if {![dict exists $copies $name]} {
      verdict 0 channel/$name "not found"
      continue
    }
    set copy [dict get $copies $name]
    set box [$copy getBBox]
    set at_row [expr {$row eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
    set at_side [expr {$side eq "east" ? [$box xMax] == [$die xMax] : [$box xMin] == [$die xMin]}]
    verdict [expr {[$copy getOrient] eq $orientation && $at_row && $at_side}] channel/$name \
      "[$copy getOrient] at the $row-$side corner, expected $orientation"
    if {$side eq "west"} {
      set column_left [expr {max($column_left, [$box xMax])}]
    } else {
      set column_right [expr {min($column_right, [$box xMin])}]
    }
  }
  set centre [expr {([$die yMin] + [$die yMax]) / 2}]
  verdict [expr {[dict size $copies] == 4 && $column_right > $column_left}] column \
    [format "%.2f um wide, from %.2f to %.2f um" [microns [expr {$column_right - $column_left}]] \
      [microns $column_left] [microns $column_right]]

  # interface edges on the column, and the code pins of every copy nearest
  # the centre line
  set tracks [dict create]
  foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    set ys [$grid getGridY]
    set xs [$grid getGridX]
    dict set tracks $layer [list [lindex $xs 0] [expr {[lindex $xs 1] - [lindex $xs 0]}] \
      [lindex $ys 0] [expr {[lindex $ys 1] - [lindex $ys 0]}]]
  }
  set off_edge {}
  set off_track {}
  set code_apart {}
  set pin_count 0
  dict for {name copy} $copies {
    set edge [expr {[[$copy getBBox] xMin] == $column_right ? [[$copy getBBox] xMin] : [[$copy getBBox] xMax]}]
    set nearest_other ""
    set farthest_code ""
    foreach iterm [$copy getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr pin_count
      set pin_name [[$iterm getMTerm] getName]
      set box [$iterm getBBox]
      if {[$box xMin] != $edge && [$box xMax] != $edge} {
        lappend off_edge $name/$pin_name
      }
      set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
      lassign [dict get $tracks $layer] x0 x_step y0 y_step
      if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
        set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $y0) % $y_step}]
      } else {
        set offset [expr {(([$box xMin] + [$box xMax]) / 2 - $x0) % $x_step}]
      }
      if {$offset != 0} {
        lappend off_track "$name/$pin_name ([microns $offset] um on $layer)"
      }
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre)}]
      if {[string match code_* $pin_name]} {
        if {$farthest_code eq "" || $distance > $farthest_code} {
          set farthest_code $distance
        }
      } elseif {$nearest_other eq "" || $distance < $nearest_other} {
        set nearest_other $distance
      }
    }
    if {$farthest_code eq "" || $nearest_other eq "" || $farthest_code >= $nearest_other} {
      lappend code_apart $name
    }
  }
  verdict [expr {$pin_count > 0 && [llength $off_edge] == 0}] interface_edges \
    "$pin_count channel pins, [llength $off_edge] off the edge that faces the column [lrange $off_edge 0 4]"
  verdict [expr {$pin_count > 0 && [llength $off_track] == 0}] channel_pins_on_track \
    "$pin_count channel pins, [llength $off_track] off the top's routing tracks [lrange $off_track 0 4]"
  verdict [expr {[llength $code_apart] == 0}] code_pins_centre \
    "code pins nearest the centre line in [expr {[dict size $copies] - [llength $code_apart]}] of [dict size $copies] copies"

  # plain channels between the north and south copies of each side
  foreach {north south} {u_ch1 u_ch3 u_ch0 u_ch2} {
    if {![dict exists $copies $north] || ![dict exists $copies $south]} {
      verdict 0 plain_channel/$north-$south "copies missing"
      continue
    }
    set gap [expr {[[[dict get $copies $north] getBBox] yMin] - [[[dict get $copies $south] getBBox] yMax]}]
    set pitches [expr {double($gap) / round($track_pitch * 1000)}]
    verdict [expr {$gap > 0 && $gap <= round($widest_plain_channel * 1000) && $gap % round($track_pitch * 1000) == 0}] \
      plain_channel/$north-$south [format "%.2f um, %.2f track pitches, at most %.0f um" [microns $gap] $pitches $widest_plain_channel]
  }

  # code memory at the north end of the column, pins facing south
  set code [lindex $others 0]
  if {[llength $others] != 1} {
    verdict 0 code_memory "[llength $others] memories besides the channels"
  } else {
    set box [$code getBBox]
    set highest_pin [$die yMin]
    dict for {name copy} $copies {
      foreach iterm [$copy getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
          set highest_pin [expr {max($highest_pin, [[$iterm getBBox] yMax])}]
        }
      }
    }
    verdict [expr {[$box xMin] >= $column_left && [$box xMax] <= $column_right && [$box yMin] > $highest_pin}] code_memory \
      [format "%s in the column, %.2f um above the highest channel pin, %.2f um below the north edge" [$code getName] \
        [microns [expr {[$box yMin] - $highest_pin}]] [microns [expr {[$die yMax] - [$box yMax]}]]]
    set facing 0
    set code_pins 0
    foreach iterm [$code getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr code_pins
      if {[[$iterm getBBox] yMin] - [$box yMin] < 1000} {
        incr facing
      }
    }
    verdict [expr {$code_pins > 0 && $facing == $code_pins}] code_memory_pins \
      "$facing of $code_pins connected pins on its south edge"
  }

  # top pins, trc_ on the north edge and every other on the south, within the column
  set misplaced {}
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_count
    set name [$bterm getName]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set north 0
    foreach pattern $north_pin_patterns {
      if {[string match $pattern $name]} {
        set north 1
      }
    }
    lassign [dict get $tracks $layer] x0 x_step y0 y_step
    if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
      set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $y0) % $y_step}]
    } else {
      set offset [expr {(([$box xMin] + [$box xMax]) / 2 - $x0) % $x_step}]
    }
    if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
      lappend misplaced "$name (on $layer)"
    } elseif {$north ? [$box yMax] != [$die yMax] : [$box yMin] != [$die yMin]} {
      lappend misplaced "$name (off the [expr {$north ? "north" : "south"} ] edge)"
    } elseif {[$box xMin] < $column_left || [$box xMax] > $column_right} {
      lappend misplaced "$name (outside the column)"
    } elseif {$offset != 0} {
      lappend misplaced "$name (off track)"
    }
  }
  verdict [expr {$pin_count > 0 && [llength $misplaced] == 0}] pins \
    "$pin_count signal pins, [llength $misplaced] off their edge, the column or the tracks [lrange $misplaced 0 4]"

  # skid buffer at the north pins: the cells that drive the trc_ outputs and
  # those that trc_ready reaches lie north of the code memory
  proc through_buffers {net direction} {
    set reached {}
    set pending [list $net]
    while {[llength $pending] > 0} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set buffer [string match sg13g2_buf_* [[$inst getMaster] getName]]
        if {$direction eq "forward" && [$iterm isInputSignal]} {
          if {$buffer} {
            lappend pending [[$inst findITerm X] getNet]
          } else {
            lappend reached $iterm
          }
        } elseif {$direction eq "back" && [$iterm isOutputSignal]} {
          if {$buffer} {
            lappend pending [[$inst findITerm A] getNet]
          } else {
            lappend reached $iterm
          }
        }
      }
    }
    return $reached
  }
  if {[llength $others] == 1} {
    set skid {}
    foreach bterm [$block getBTerms] {
      if {[string match trc_ready [$bterm getName]]} {
        lappend skid {*}[lmap iterm [through_buffers [$bterm getNet] forward] {$iterm getInst}]
      } elseif {[string match trc_* [$bterm getName]]} {
        lappend skid {*}[lmap iterm [through_buffers [$bterm getNet] back] {$iterm getInst}]
      }
    }
    set south_of_code {}
    foreach inst [lsort -unique $skid] {
      if {[[$inst getBBox] yMin] < [[$code getBBox] yMax]} {
        lappend south_of_code [$inst getName]
      }
    }
    verdict [expr {[llength $skid] > 0 && [llength $south_of_code] == 0}] skid_buffer_north \
      "[llength [lsort -unique $skid]] cells at the trc_ pins, [llength $south_of_code] south of [$code getName] [lrange $south_of_code 0 4]"
  }
}

# supply pins and routing layers
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq [list $supply_pin_layer] && $supply_layer eq $supply_pin_layer}] supply_pins \
  "supply pins on $supply_layers"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set highest_setting [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
verdict [expr {$highest_setting <= $top_level && [llength $signal_layers] == 2}] signal_layers \
  "the flow routes signals on [join $signal_layers { to }], the limit is $top_signal_layer"
set max_layer [$block getMaxRoutingLayer]
verdict [expr {$max_layer <= $top_level}] routing_layer_database \
  "the database's top routing level is $max_layer, the limit is $top_level"

# scan chains, traced from each scan input through buffers
proc scan_successor {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {$pin eq "SCD"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_*gcp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return "[$cell getName] ($master)"
    }
  }
  return "unconnected"
}
if {$top eq "das_channel"} {
  verdict [expr {$scan_chains == $chain_count && $scan_max_length <= $longest_chain}] scan_setting \
    "the flow asks for $scan_chains chains of at most $scan_max_length"
  set chains 0
  set scanned 0
  set scan_inputs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match scan_in* [$bterm getName]]} {
      lappend scan_inputs [$bterm getName]
    }
  }
  foreach name [lsort -dictionary $scan_inputs] {
    set net [[$block findBTerm $name] getNet]
    set length 0
    set domains {}
    set end ""
    while {$net ne "NULL" && $length <= 10000} {
      set next [scan_successor $net]
      if {[llength $next] != 1} {
        set end "breaks after $length flip-flops ([llength $next] successors)"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end "ends at $object"
        break
      }
      incr length
      lappend domains [clock_source $object]
      set net [[$object findITerm Q] getNet]
    }
    if {![string match "ends at*" $end]} {
      verdict 0 chain/$name $end
      continue
    }
    incr chains
    incr scanned $length
    set domains [lsort -unique $domains]
    verdict [expr {$length > 0 && $length <= $longest_chain && [llength $domains] == 1}] chain/$name \
      "$length flip-flops, clocked from $domains, $end"
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}} {
      incr flops
    }
  }
  verdict [expr {$chains == $chain_count}] chain_count "$chains chains, the specification asks for $chain_count"
  verdict [expr {$scanned == $flops}] chain_coverage "$scanned of $flops scan flip-flops on a chain"
} else {
  # channels' chains straight through the top
  set straight 0
  set bent {}
  for {set k 0} {$k < 4} {incr k} {
    for {set j 0} {$j < $channel_chains} {incr j} {
      set bit [expr {$channel_chains * $k + $j}]
      set ends {}
      foreach {port pin direction} [list scan_in\[$bit\] scan_in\[$j\] forward scan_out\[$bit\] scan_out\[$j\] back] {
        set bterm [$block findBTerm $port]
        set reached {}
        if {$bterm ne "NULL"} {
          set reached [lmap iterm [through_buffers [$bterm getNet] $direction] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
          }]
        }
        lappend ends [expr {$reached eq [list u_ch$k/$pin]}]
      }
      if {[lindex $ends 0] && [lindex $ends 1]} {
        incr straight
      } else {
        lappend bent $bit
      }
    }
  }
  verdict [expr {[llength $bent] == 0}] channel_chains \
    "$straight of [expr {4 * $channel_chains}] channel chains pass straight from scan_in to scan_out through their copy [lrange $bent 0 4]"

  # the top's own chains, each in one clock domain, none ending on the first
  # stage of a synchronizer, as short as the ports allow once past the limit
  set domain_flops {}
  set flops 0
  set first_stages 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    incr flops
    dict incr domain_flops [clock_source $inst]
    foreach pattern $synchronizer_first_stages {
      if {[string match $pattern [$inst getName]]} {
        incr first_stages
        break
      }
    }
  }
  set allowed [expr {max(1, int(ceil(double($flops) / $chain_count)))}]
  while {[tcl::mathop::+ 0 {*}[lmap count [dict values $domain_flops] {expr {int(ceil(double($count) / $allowed))}}]] > $chain_count} {
    incr allowed
  }
  set chain_limit [expr {max($longest_chain, $allowed)}]
  verdict [expr {$scan_chains == $chain_count && $scan_max_length <= $longest_chain}] scan_setting \
    "the flow asks for $scan_chains chains of at most $scan_max_length"
  verdict [expr {$first_stages > 0}] synchronizer_stages "$first_stages first stages of synchronizers found by name"
  puts "INFO chains: [dict size $domain_flops] clock domains, $domain_flops, $chain_count single-domain chains allow $allowed flip-flops a chain"
  set chains 0
  set scanned 0
  for {set bit $first_top_chain} {$bit < $first_top_chain + $chain_count} {incr bit} {
    set name "scan_in\[$bit\]"
    set bterm [$block findBTerm $name]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set domains {}
    set end "has no port"
    set last ""
    while {$net ne "NULL" && $length <= 10000} {
      set next [scan_successor $net]
      if {[llength $next] != 1} {
        set end "breaks after $length flip-flops ([llength $next] successors)"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end "ends at $object"
        break
      }
      incr length
      lappend domains [clock_source $object]
      set last [$object getName]
      set net [[$object findITerm Q] getNet]
    }
    if {![string match "ends at*" $end]} {
      verdict 0 chain/$name $end
      continue
    }
    incr chains
    incr scanned $length
    set domains [lsort -unique $domains]
    set last_stage 0
    foreach pattern $synchronizer_first_stages {
      if {[string match $pattern $last]} {
        set last_stage 1
      }
    }
    verdict [expr {$length > 0 && $length <= $chain_limit && [llength $domains] == 1 && !$last_stage}] chain/$name \
      "$length flip-flops, clocked from $domains, $end after $last"
  }
  verdict [expr {$chains == $chain_count}] chain_count "$chains chains of the top's own, the specification asks for $chain_count"
  verdict [expr {$scanned == $flops}] chain_coverage "$scanned of $flops scan flip-flops on a chain"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: every check passed"
