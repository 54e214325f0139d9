set clock_tree_built 1
source flow/load.tcl
set spares_threads $backend_threads
if {[info exists ::env(SPARES_THREADS)]} {
  set spares_threads $::env(SPARES_THREADS)
}
set_thread_count $spares_threads
read_partition_timing
set route_in $::env(SPARES_ROUTE_IN)
set route_out $::env(SPARES_ROUTE_OUT)
load_checkpoint $build_dir/$route_in.odb
set_routing_layers -signal [join $route_layers -]

# detailed route of the tie nets on their incremental global routes, with
# every cell locked, so that a diode of the antenna repair finds a free
# site and moves nothing
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set route_arguments [list -output_drc $build_dir/${route_out}_drc.rpt -verbose 1]
detailed_route_with_antennas {*}$route_arguments
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_antennas -report_file $build_dir/${route_out}_antennas.rpt

set violations [drt::detailed_route_num_drvs]
if {$violations > 0 || [check_antennas] || ![design_is_routed]} {
  write_db $build_dir/${route_out}_failed.odb
  error "spare routing left $violations violations, [check_antennas] antenna nets"
}

# the database goes out before extraction, which drops the router's patches
write_db $build_dir/$route_out.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$route_out.spef
read_spef $build_dir/$route_out.spef
set report $build_dir/$route_out.rpt
report_slacks $report
report_worst_paths $report
