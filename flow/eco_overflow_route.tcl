set clock_tree_built 1
source flow/load.tcl
set_thread_count $backend_threads
read_partition_timing
# the placement stage's checkpoint, or the one that ECO_ROUTE_IN names
set route_in 2_eco_place
if {[info exists ::env(ECO_ROUTE_IN)]} {
  set route_in $::env(ECO_ROUTE_IN)
}
load_checkpoint $build_dir/$route_in.odb
set_routing_layers -signal [join $route_layers -]

# detailed route of the nets that lost their wires, antennas as in the
# release. every cell is locked meanwhile, so that a diode finds a free
# site and moves nothing
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set route_arguments [list -output_drc $build_dir/3_eco_route_drc.rpt -verbose 1]
detailed_route_with_antennas {*}$route_arguments
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_antennas -report_file $build_dir/3_eco_route_antennas.rpt

set violations [drt::detailed_route_num_drvs]
if {$violations > 0 || [check_antennas] || ![design_is_routed]} {
  write_db $build_dir/3_eco_route_failed.odb
  error "eco routing left $violations violations, [check_antennas] antenna nets"
}

# the database goes out before extraction, which drops the router's patches
write_db $build_dir/3_eco_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/3_eco_route.spef
