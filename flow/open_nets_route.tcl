set clock_tree_built 1
source flow/load.tcl
source flow/groups.tcl
set_thread_count $backend_threads

read_partition_timing
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
load_checkpoint $build_dir/$eco_in.odb
set_routing_layers -signal [join $signal_layers -]

# nets whose extraction leaves a pin apart from the driver
# the router joined one branch of a spare tie net of two flip-flops only
# through a via that the extraction did not take as a junction (runs G2,
# U2 and U4), and routed again at the same width it came out the same.
# at a wider width and spacing its new wiring extracts whole
set open [exec python3 flow/open_nets.py $build_dir/$eco_in.spef]
puts "open nets in $eco_in: [llength $open] [join $open { }]"
if {[llength $open] > 0} {
  create_ndr -name open_net_wide -spacing {Metal1:Metal5 0.42} -width {Metal1:Metal5 0.3}
  global_route -start_incremental
  foreach name $open {
    assign_ndr -ndr open_net_wide -net $name
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route_with_antennas -output_drc $build_dir/${eco_out}_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0 || [check_antennas] || ![design_is_routed]} {
    write_db $build_dir/${eco_out}_failed.odb
    error "routing of the open nets left $violations violations, [check_antennas] antenna nets"
  }
}

# the database is written before extraction, which drops the router's patches
write_db $build_dir/$eco_out.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$eco_out.spef
set open [exec python3 flow/open_nets.py $build_dir/$eco_out.spef]
if {[llength $open] > 0} {
  error "still open after routing again: [join $open { }]"
}
