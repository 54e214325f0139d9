source flow/load.tcl
source flow/groups.tcl
set_thread_count $backend_threads
read_partition_timing
load_checkpoint $build_dir/4_place.odb
set_routing_layers -signal [join $signal_layers -]

# sinks off the register tree
# memories, the bus clock divider and the test clock input get branches of
# their own after the tree
set clock_net [[$block findBTerm $clock_port] getNet]
set memory_clock_pins {}
set divider_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend memory_clock_pins $iterm
  } elseif {[info exists divider_register] && [$inst getName] eq $divider_register} {
    lappend divider_pins $iterm
  }
}
set off_tree [concat $memory_clock_pins $divider_pins]
if {[info exists test_clock_input]} {
  set test_clock_pin [[$block findInst [lindex $test_clock_input 0]] findITerm [lindex $test_clock_input 1]]
  if {[$test_clock_pin getNet] ne $clock_net} {
    error "[join $test_clock_input /] is not on $clock_port"
  }
  lappend off_tree $test_clock_pin
}
foreach iterm $off_tree {
  $iterm disconnect
}
puts "taken off the tree: [llength $memory_clock_pins] memory and [llength $divider_pins] divider clock pins"

# register tree
# the kit's fanout limit of 8 holds on clock nets too, so it caps the clusters,
# and branch points get buffers because small gated nets otherwise hang 16
# leaf buffers on their root
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -branching_point_buffers_distance $clock_branch_distance \
  {*}$clock_tree_options -repair_clock_nets
legalize

# port budgets follow the tree once its branches are in
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  if {[regexp {WARNING STA-[0-9]+} [utl::teeStringEnd]]} {
    error "$::env(SDC_FILE) does not read cleanly after the tree"
  }
  # the scan enable is left free here, so that repair builds its tree and
  # fixes hold on the shift paths
  unset_case_analysis [get_ports scan_en]
}

# compared by late arrival, which the slow corner sets
proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# branches of the sinks off the tree, brought level with the registers
source $clock_branch_script

# setup and hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
legalize
check_placement -verbose

write_db $build_dir/5_cts.odb

# reports
estimate_parasitics -placement
set report $build_dir/5_cts.rpt
report_slacks $report
set handle [open $report a]
puts $handle "\n$clock_branch_summary\n"
close $handle
report_clock_latency -scenes slow >> $report
report_clock_latency -scenes fast >> $report
report_worst_paths $report
report_design_area >> $report
if {[info exists clock_report_inputs]} {
  foreach input $clock_report_inputs {
    report_checks -path_delay min -scenes fast -from [get_ports $input] -format full_clock >> $report
  }
}
