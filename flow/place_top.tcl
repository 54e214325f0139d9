source flow/load.tcl

# channel timing views, so that paths into and out of the copies are timed
foreach corner {slow fast} {
  read_liberty -corner $corner ${channel_views}_$corner.lib
}
load_checkpoint $build_dir/3_pdn.odb
set_routing_layers -signal [join $signal_layers -]

# global placement
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# the top's scan chains, stitched by location
source flow/scan_top.tcl
write_db $build_dir/4_1_global.odb

# electrical repair and legalisation, with the scan enable's tree built as
# in the channel
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_en]

# the buffers at the trc_ pins join the skid buffer north of the code memory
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

# timing is repaired on the legal placement, which moves the skid buffer's
# cells into their rows north of the code memory
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}

if {![check_setup -unconstrained_endpoints]} {
  error "unconstrained endpoints"
}

# every macro fixed on the manufacturing grid, apart from the others and
# inside the die, since the channel copies reach past the core to its edges
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro $name lies outside the die"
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

# reports at the slow corner, paths at the channel pins timed by the views
# named in the report
estimate_parasitics -placement
set report $build_dir/4_place.rpt
set handle [open $report w]
puts $handle "channel views: $channel_views"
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
set channel_inputs [get_pins -of_objects [get_cells u_ch*] -filter "direction == input"]
set channel_outputs [get_pins -of_objects [get_cells u_ch*] -filter "direction == output"]
report_checks -path_delay max -scenes slow -to $channel_inputs -group_path_count 5 -format end >> $report
report_checks -path_delay max -scenes slow -through $channel_outputs -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# layout picture, cells over the grid
save_image -width $image_width -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
  $build_dir/4_place.png
