source flow/level.tcl
set_thread_count $backend_threads
read_def $build_dir/3_metal_scratch.def

# every held wire is a special net here, so only the changed nets are
# routed, on the layers that the release may change
set_routing_layers -signal $::env(METAL_ROUTE_LAYERS)
global_route -verbose
detailed_route -output_drc $build_dir/3_metal_route_drc.rpt -verbose 1

set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build_dir/3_metal_route_antennas.rpt]
write_db $build_dir/3_metal_scratch.odb
write_def $build_dir/3_metal_scratch_routed.def
if {$violations > 0 || $antennas > 0} {
  error "scratch routing left $violations violations and $antennas antenna nets"
}
