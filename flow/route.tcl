set clock_tree_built 1
source flow/load.tcl
source flow/groups.tcl
set_thread_count $backend_threads
read_partition_timing
load_checkpoint $build_dir/$::env(ROUTE_IN).odb
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal [join $route_layers -]

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build_dir/6_1_congestion.rpt -verbose

# antennas by the kit's rules, ahead of timing repair so that their diodes
# and jumpers are timed, and again for the nets that repair rerouted
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose

# repair against global-route parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build_dir/6_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
if {$global_route_after_repair ne "full"} {
  global_route -start_incremental
}

# antenna diodes
# placed once timing repair is done, beside the gates, so that a hold buffer
# put on one of these nets has its own
set diode [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc place_diode {name net x y} {
  set inst [odb::dbInst_create $::block $::diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::diodes
}
if {$antenna_diodes eq "inputs"} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [string trimright antenna_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
    set load 0
    foreach sink [[$bterm getNet] getITerms] {
      if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} {
        continue
      }
      lassign [[$sink getInst] getLocation] x y
      place_diode ${name}_$load [$bterm getNet] $x $y
      incr load
    }
  }
  puts "input diodes: $diodes"
} elseif {$antenna_diodes eq "partition_pins"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blackboxes} {
      continue
    }
    set box [$inst getBBox]
    set partition_middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set inside [ord::microns_to_dbu [expr {$macro_halo + $site_width}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq $clock_port} {
        continue
      }
      set pin_name [regsub -all {[^A-Za-z0-9]+} "[$inst getName]_[[$iterm getMTerm] getName]" _]
      set pin_name [string trimright $pin_name _]
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        # the interface edge faces the column
        if {$x < $partition_middle} {
          set x [expr {[$box xMin] - $inside}]
        } else {
          set x [expr {[$box xMax] + $inside}]
        }
        place_diode antenna_$pin_name $net $x $y
      } elseif {[$iterm isOutputSignal]} {
        set load 0
        foreach sink [$net getITerms] {
          if {$sink eq $iterm || ![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} {
            continue
          }
          lassign [[$sink getInst] getLocation] x y
          place_diode antenna_${pin_name}_$load $net $x $y
          incr load
        }
      }
    }
  }
  puts "partition pin diodes: $diodes"
}
global_connect
legalize
if {$global_route_after_repair eq "full"} {
  # the jumpers of the first antenna repair go with the old routes, and
  # antenna repair runs again on the new
  global_route -congestion_iterations 100 -congestion_report_file $build_dir/6_1_congestion_timing.rpt -verbose
} else {
  global_route -end_incremental -congestion_report_file $build_dir/6_1_congestion_timing.rpt
}
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $build_dir/6_1_antennas.rpt

# global route report
estimate_parasitics -global_routing
set report $build_dir/6_1_grt.rpt
report_slacks $report
report_worst_paths $report
report_design_area >> $report
write_db $build_dir/6_1_grt.odb

# detailed routing waits for timing that is nearly met
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$setup_slack < $route_start_slack} {
  error [format "setup slack %.3f ns at global route, below %.3f ns" $setup_slack $route_start_slack]
}

# detailed route
set route_arguments [list -output_drc $build_dir/6_route_drc.rpt -output_maze $build_dir/6_route_maze.log \
  -drc_report_iter_step 10 -verbose 1]
detailed_route_with_antennas {*}$route_arguments
check_antennas -report_file $build_dir/6_route_antennas.rpt

# a routed database with violations stays out of the flow
set violations [drt::detailed_route_num_drvs]
if {$violations > 0 || [check_antennas] || ![design_is_routed]} {
  write_db $build_dir/6_route_failed.odb
  error "detailed route left $violations violations, [check_antennas] antenna nets"
}
write_db $build_dir/6_route.odb

# detailed route report, from extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/6_route.spef
read_spef $build_dir/6_route.spef
set report $build_dir/6_route.rpt
report_slacks $report
report_worst_paths $report
report_design_area >> $report
