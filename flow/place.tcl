source flow/load.tcl
read_partition_timing
load_checkpoint $build_dir/3_pdn.odb
set_routing_layers -signal [join $signal_layers -]

# global placement
# timing-driven buffering stays virtual here, so the globally placed database
# holds exactly the scan netlist that sized the outline
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# scan chains, stitched by location
source flow/scan.tcl
write_db $build_dir/4_1_global.odb

# electrical repair and legalisation
# the functional SDC holds scan_en at 0, which keeps the resizer off the
# widest net of the block, so its tree is built with that case lifted
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
if {[info exists max_wire_length]} {
  repair_design -max_wire_length $max_wire_length
} else {
  repair_design
}
set_case_analysis 0 [get_ports scan_en]

# the buffers at the north pins join the group north of the code memory
if {[info exists north_pins]} {
  set group [$block findGroup north_pins]
  foreach bterm [$block getBTerms] {
    foreach pattern $north_pins {
      if {[string match $pattern [$bterm getName]]} {
        foreach iterm [[$bterm getNet] getITerms] {
          $group addInst [$iterm getInst]
        }
      }
    }
  }
}

# the fanout limit of 8 in the kit's Liberty turns every wide net into a
# buffer tree, which the mapper never saw, so setup is repaired once here.
# with placement groups, timing is repaired on the legal placement, which
# moves each group's cells into its region first
if {[llength [$block getGroups]] > 0} {
  detailed_placement
  estimate_parasitics -placement
}
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# every cell on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# every endpoint constrained
if {![check_setup -unconstrained_endpoints]} {
  error "unconstrained endpoints"
}

# every macro fixed inside the core, on the manufacturing grid, apart from
# the others. hardened partitions may reach past the core to the die's edges
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    error "macro $name is not fixed"
  }
  set bound core
  set limit [$block getCoreArea]
  if {[info exists blackboxes] && [$master getName] in $blackboxes} {
    set bound die
    set limit [$block getDieArea]
  }
  if {[$box xMin] < [$limit xMin] || [$box yMin] < [$limit yMin] || [$box xMax] > [$limit xMax] || [$box yMax] > [$limit yMax]} {
    error "macro $name lies outside the $bound"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

write_db $build_dir/4_place.odb

# abstract for the level above, until the routed view replaces it
if {$placed_abstract} {
  write_abstract_lef -bloat_occupied_layers $build_dir/4_place.lef
}

# reports at the slow corner, paths at the partition pins timed by the
# views named in the report
estimate_parasitics -placement
set report $build_dir/4_place.rpt
set handle [open $report w]
if {[info exists partition_views]} {
  puts $handle "partition views: $partition_views"
}
close $handle
report_checks -path_delay max -scenes slow -format slack_only >> $report
report_tns >> $report
utl::redirectStringBegin
report_design_area
set area [utl::redirectStringEnd]
set handle [open $report a]
puts $handle $area
close $handle
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $report
if {[info exists blackboxes]} {
  set partition_cells {}
  foreach master $blackboxes {
    lappend partition_cells {*}[get_cells -filter "ref_name == $master"]
  }
  set partition_inputs [get_pins -of_objects $partition_cells -filter "direction == input"]
  set partition_outputs [get_pins -of_objects $partition_cells -filter "direction == output"]
  report_checks -path_delay max -scenes slow -to $partition_inputs -group_path_count 5 -format end >> $report
  report_checks -path_delay max -scenes slow -through $partition_outputs -group_path_count 5 -format end >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# layout picture
save_image -width $image_width {*}$image_options $build_dir/4_place.png
