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

# setup is repaired at the slow corner, hold at the fast one, each in the
# mode's own constraints as the signoff command reads them, scan_en included
# setup is repaired to a margin below the reset pins' slack into the
# channels: new reset loads take that path from +0.096 ns to +0.073 ns, and
# the resizer cannot rebuild the reset tree's nets from the ECO's global
# routes (RSZ-0074, as in the release's second ECO round)
set eco_hold_margin 0.05
set eco_setup_margin 0.05
lassign [corner_slacks] setup hold
puts [format "%s %s before repair: setup %.3f ns, hold %.3f ns" $eco_mode $eco_corner $setup $hold]
set check [expr {$eco_corner eq "slow" ? $setup - $eco_setup_margin : $hold - $eco_hold_margin}]
if {$check >= 0} {
  puts "$eco_mode $eco_corner: nothing to repair"
  write_db $build_dir/$eco_out.odb
  file copy -force $build_dir/$eco_in.spef $build_dir/$eco_out.spef
  set handle [open $build_dir/$eco_out.rpt w]
  puts $handle [format "%s %s: setup %.3f ns, hold %.3f ns, nothing repaired" $eco_mode $eco_corner $setup $hold]
  close $handle
  exit
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# buffers only, with no pin swaps, clones or buffer removal, which would
# move loads of the released nets
if {$eco_corner eq "slow"} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence buffer \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down -skip_vt_swap
} else {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# new and resized cells are legalized around every other cell, locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set touched {}
set added 0
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
      continue
    }
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  } else {
    incr added
  }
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
puts "$eco_mode $eco_corner repair: $added cells added, [llength $resized] resized, [dict size $touched] nets rerouted"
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
set route_arguments [list -output_drc $build_dir/${eco_out}_drc.rpt -verbose 1]
eco_detailed_route {*}$route_arguments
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
puts [format "%s %s after repair: setup %.3f ns, hold %.3f ns" $eco_mode $eco_corner $setup $hold]

set report $build_dir/$eco_out.rpt
report_checks -path_delay max -format end -group_path_count 5 > $report
report_checks -path_delay min -format end -group_path_count 5 >> $report
report_checks -path_delay [expr {$eco_corner eq "slow" ? "max" : "min"}] -fields {slew cap fanout} -digits 3 >> $report
