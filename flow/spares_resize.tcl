source flow/eco_overflow_corner.tcl
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set eco_mode $::env(ECO_MODE)
load_eco_database $build_dir/$eco_in.odb
set_routing_layers -signal [join $route_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_corner_parasitics $build_dir/$eco_in.spef

# the start's worst setup slack in this mode and corner is the target. the
# reset and scan enable trees are strings of small buffers with long wires,
# so the coupling of the stage's new wires and the router's detours cost
# them tens of ps, which setup repair cannot give back by rebuffering
# (RSZ-0074). drivers on those paths are sized up instead, in place, and
# only where the larger cell fits into free sites, so no cell moves
set handle [open $::env(RESIZE_START_TIMING)]
set line [lsearch -inline [split [read $handle] "\n"] "timing *"]
close $handle
set target [lindex $line 4]
if {![string is double -strict $target]} {
  error "$::env(RESIZE_START_TIMING) holds no setup slack"
}
lassign [corner_slacks] setup hold
puts [format "%s %s before resizing: setup %.3f ns, the start's %.3f ns" $eco_mode $eco_corner $setup $target]
if {$setup >= $target} {
  puts "$eco_mode $eco_corner: nothing to repair"
  write_db $build_dir/$eco_out.odb
  file copy -force $build_dir/$eco_in.spef $build_dir/$eco_out.spef
  set handle [open $build_dir/$eco_out.rpt w]
  puts $handle [format "%s %s: setup %.3f ns, hold %.3f ns, nothing resized" $eco_mode $eco_corner $setup $hold]
  close $handle
  exit
}

# occupied spans of each row, and the rows' extents
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_ends [$box yMin] [list [$box xMin] [$box xMax]]
}

proc fits {inst width} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [expr {$x0 + $width}]
  set inside 0
  foreach extent [dict get $::row_ends [$box yMin]] {
    if {$x0 >= [lindex $extent 0] && $x1 <= [lindex $extent 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach span [dict get $::spans [$box yMin]] {
    lassign $span start end name
    if {$name ne [$inst getName] && $start < $x1 && $end > $x0} {
      return 0
    }
  }
  return 1
}

# buffers and inverters on the data part of a path, with the next larger
# drive of each that fits
proc candidates {path_end} {
  set found {}
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -of_objects $pin]
    if {$cell eq ""} {
      break
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      break
    }
    if {[$inst isDoNotTouch] || ![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> kind drive]} {
      continue
    }
    foreach larger {2 4 8 16} {
      if {$larger <= $drive} {
        continue
      }
      set bigger [[ord::get_db] findMaster ${kind}_$larger]
      if {$bigger ne "NULL" && [fits $inst [$bigger getWidth]]} {
        lappend found [list $inst $bigger]
        break
      }
    }
  }
  return $found
}

# greedy: each round takes the single size-up that raises the worst slack
# most, until the target is met or nothing helps by 1 ps
set chosen {}
for {set round 0} {$round < 20} {incr round} {
  lassign [corner_slacks] setup hold
  if {$setup >= $target} {
    break
  }
  set best {}
  set best_slack [expr {$setup + 0.001}]
  # paths are read in full before any trial, which rebuilds the timing graph
  set pool {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
    foreach candidate [candidates $path_end] {
      dict set pool [[lindex $candidate 0] getName] $candidate
    }
  }
  dict for {name candidate} $pool {
    lassign $candidate inst bigger
    set master [$inst getMaster]
    $inst swapMaster $bigger
    lassign [corner_slacks] trial_setup trial_hold
    $inst swapMaster $master
    if {$trial_setup > $best_slack} {
      set best [list $inst $master $bigger]
      set best_slack $trial_setup
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best inst master bigger
  $inst swapMaster $bigger
  set box [$inst getBBox]
  set spans_row [dict get $spans [$box yMin]]
  set index [lsearch -index 2 -exact $spans_row [$inst getName]]
  dict set spans [$box yMin] [lreplace $spans_row $index $index [list [$box xMin] [$box xMax] [$inst getName]]]
  lappend chosen [list $inst [$master getName] [$bigger getName]]
  puts [format "resize: %s %s to %s, setup %.3f ns" [$inst getName] [$master getName] [$bigger getName] $best_slack]
}

# the choices again under incremental routing, so that their nets are routed anew
foreach item $chosen {
  lassign $item inst from to
  $inst swapMaster [[ord::get_db] findMaster $from]
}
global_route -start_incremental
set touched {}
foreach item $chosen {
  lassign $item inst from to
  $inst swapMaster [[ord::get_db] findMaster $to]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
check_placement -verbose
puts "$eco_mode $eco_corner resize: [llength $chosen] resized, [dict size $touched] nets rerouted"
set handle [open $build_dir/eco_rerouted_$eco_out.txt w]
puts $handle [join [dict keys $touched] "\n"]
close $handle
global_route -end_incremental

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
eco_detailed_route -output_drc $build_dir/${eco_out}_drc.rpt -verbose 1
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0 || [check_antennas] || ![design_is_routed]} {
  write_db $build_dir/${eco_out}_failed.odb
  error "eco routing left $violations violations, [check_antennas] antenna nets"
}

write_db $build_dir/$eco_out.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$eco_out.spef
read_corner_parasitics $build_dir/$eco_out.spef
lassign [corner_slacks] setup hold
puts [format "%s %s after resizing: setup %.3f ns, hold %.3f ns" $eco_mode $eco_corner $setup $hold]

set report $build_dir/$eco_out.rpt
report_checks -path_delay max -format end -group_path_count 5 > $report
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report
