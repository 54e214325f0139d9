set settings_file $::env(CHECK_SETTINGS)
set global_db_file $::env(CHECK_GLOBAL_DB)
set placed_db_file $::env(CHECK_PLACED_DB)
source $settings_file

# the specification's floorplan and scan targets
set utilization_target 56.0
set utilization_tolerance 1.0
set least_halo 20.0
set pin_edge west
set allowed_pin_layers {Metal3 Metal5}
set track_pitch 0.42
set north_orientation R0
set south_orientation MX
set chain_count 8
set longest_chain 300
set top_signal_layer Metal5
set channel_supply_layer TopMetal1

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
verdict [expr {$supply_layers eq [list $channel_supply_layer] && $supply_layer eq $channel_supply_layer}] supply_pins \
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

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: every check passed"
