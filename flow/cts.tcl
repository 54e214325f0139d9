source flow/load.tcl
load_checkpoint $build_dir/4_place.odb
set_thread_count $backend_threads
set_routing_layers -signal [join $signal_layers -]

# memory clock pins off the register tree
set clock_net [[$block findBTerm $clock_port] getNet]
set memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_clock_pins $iterm
  }
}
foreach iterm $memory_clock_pins {
  $iterm disconnect
}
puts "memory clock pins taken off the tree: [llength $memory_clock_pins]"

# register tree
# the kit's fanout limit of 8 holds on clock nets too, so it caps the clusters,
# and branch points get buffers because small gated nets otherwise hang 16
# leaf buffers on their root
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -branching_point_buffers_distance $clock_branch_distance \
  -repair_clock_nets
detailed_placement

# memory branch
# a buffer in each strip drives its memories straight from the clock port,
# so the memories see the edge ahead of the registers
set north_pins {}
set south_pins {}
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
foreach iterm $memory_clock_pins {
  $iterm connect $clock_net
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  lassign [$iterm getAvgXY] found x y
  if {$y > $core_middle} {
    lappend north_pins $pin
  } else {
    lappend south_pins $pin
  }
}
proc pin_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $pins]
  return [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
}
lassign [pin_centre $north_pins] north_x north_y
lassign [pin_centre $south_pins] south_x south_y
set middle_x [expr {($north_x + $south_x) / 2}]
set middle_y [expr {($north_y + $south_y) / 2}]
set first_buffer [insert_buffer -buffer_cell $memory_clock_buffer -net [get_nets [$clock_net getName]] \
  -load_pins [concat $north_pins $south_pins] -location [list $middle_x $middle_y] \
  -buffer_name clkbuf_memory -net_name clk_memory]
# insert_buffer appends a number to the names that it is given
set memory_net [get_nets -of_objects [get_pins -of_objects $first_buffer -filter "direction == output"]]
insert_buffer -buffer_cell $memory_clock_buffer -net $memory_net -load_pins $north_pins \
  -location [list $north_x [expr {$north_y - $macro_halo - $row_height}]] \
  -buffer_name clkbuf_memory_north -net_name clk_memory_north
insert_buffer -buffer_cell $memory_clock_buffer -net $memory_net -load_pins $south_pins \
  -location [list $south_x [expr {$south_y + $macro_halo + $row_height}]] \
  -buffer_name clkbuf_memory_south -net_name clk_memory_south
detailed_placement

# port budgets follow the tree from here on
set clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
if {[regexp {WARNING STA-[0-9]+} [utl::teeStringEnd]]} {
  error "$::env(SDC_FILE) does not read cleanly after the tree"
}

# the scan enable is left free here, so that repair builds its tree and
# fixes hold on the shift paths
unset_case_analysis [get_ports scan_en]

# lead of the memory clock at the slow corner
# compared by late arrival, which the slow corner sets
proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}
set memory_pins [concat $north_pins $south_pins]

# each delay stage ahead of the branch costs about a tenth of a nanosecond
set stage 0
while 1 {
  estimate_parasitics -placement
  set register_arrival [mean_late_arrival $register_pins]
  set memory_arrival [mean_late_arrival $memory_pins]
  set lead [expr {$register_arrival - $memory_arrival}]
  puts [format "memory clock: registers %.3f ns, memories %.3f ns, lead %.3f ns after %d delay stages" \
    $register_arrival $memory_arrival $lead $stage]
  if {$lead < $memory_clock_lead + 0.05 || $stage >= 8} {
    break
  }
  incr stage
  set first_buffer [insert_buffer -buffer_cell $memory_clock_buffer -net [get_nets [$clock_net getName]] \
    -load_pins [get_pins -of_objects $first_buffer -filter "direction == input"] \
    -location [list $middle_x $middle_y] -buffer_name clkbuf_memory_delay -net_name clk_memory_delay]
  detailed_placement
}
if {$lead < $memory_clock_lead - 0.15} {
  error [format "memory clock leads the registers by %.3f ns, short of %.3f ns" $lead $memory_clock_lead]
}

# setup and hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $build_dir/5_cts.odb

# reports
estimate_parasitics -placement
set report $build_dir/5_cts.rpt
report_checks -path_delay max -scenes slow -format slack_only > $report
report_checks -path_delay min -scenes fast -format slack_only >> $report
report_checks -path_delay min -scenes slow -format slack_only >> $report
report_tns >> $report
set handle [open $report a]
puts $handle [format "\nmemory clock lead %.3f ns at the slow corner\n" $lead]
close $handle
report_clock_latency -scenes slow >> $report
report_clock_latency -scenes fast >> $report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_checks -path_delay min -scenes fast -from [get_ports sample_valid] -format full_clock >> $report
