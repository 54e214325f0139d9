# shift-mode hold at the top's output ports and between clk_smp and clk_core
# in shift mode the bus registers take clk_core through the test multiplexer,
# whose branch is balanced to the bus clock and so runs ahead of the core
# registers that the output ports' external delays refer to. the flow's own
# constraints are the functional ones, so these misses are mended here, in a
# session with the shift-mode constraints, by delay cells. at the output ports
# they go ahead of the output buffers: in functional mode the bus outputs
# keep 7.8 ns of setup budget in a 17.39 ns bus period, and a later arrival
# only adds to their functional hold
set clock_tree_built 1
source flow/load.tcl
source flow/groups.tcl
set_thread_count $backend_threads

read_partition_timing
load_checkpoint $build_dir/5_cts.odb

# a delay cell a round, until every output port holds the flow's hold margin
set shift_hold_cell sg13g2_dlygate4sd3_1
set shift_hold_rounds 4
set shift_crossing_rounds 8
set shift_crossing_margin 0.2

proc output_hold_misses {margin} {
  estimate_parasitics -placement
  set misses {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -sort_by_slack -scenes $corner \
                    -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[get_ports -quiet $name] ne {} && $name ni $misses} {
        lappend misses $name
      }
    }
  }
  return $misses
}

set inserted 0
for {set round 0} {$round < $shift_hold_rounds} {incr round} {
  set misses [output_hold_misses $hold_margin]
  puts "round $round: [llength $misses] output ports below $hold_margin ns of shift-mode hold"
  if {$misses eq {}} {
    break
  }
  foreach port $misses {
    # the delay cell goes between the port's driver and the cells ahead of it
    set port_net [[$block findBTerm $port] getNet]
    set driver {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      error "$port has no driving cell"
    }
    set input [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == input"]
    set net [get_nets -of_objects $input]
    set name [regsub -all {[^A-Za-z0-9]+} $port _]
    # not marked dont_touch, which would keep global_connect from their supply
    # pins; functional repair has no reason to remove them, since these
    # outputs keep several nanoseconds of setup slack in the functional mode
    insert_buffer -buffer_cell $shift_hold_cell -load_pins $input \
      -buffer_name shift_hold_${name} -net_name shift_hold_${name}
    incr inserted
  }
  legalize
}
set misses [output_hold_misses $hold_margin]
puts "shift-mode hold: $inserted delay cells at output ports, [llength $misses] ports still below $hold_margin ns"
if {$misses ne {}} {
  error "shift-mode hold still below $hold_margin ns at [join $misses {, }]"
}

# paths between clk_smp and clk_core
# test mode pulses both clocks from one tester edge at capture, and the core
# tree carries the channels' insertion delay, which the sample tree does not,
# so a core register could take the sample side's new value. delay cells go
# ahead of those endpoints. in functional mode each of them sits behind a
# synchronizer or a qualified fifo word, whose data path is bounded to a core
# period, so the cells cost nothing there
proc crossing_hold_misses {margin} {
  estimate_parasitics -placement
  set misses {}
  foreach corner {fast slow} {
    foreach {launch capture} {clk_smp clk_core clk_core clk_smp} {
      foreach path [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
                      -sort_by_slack -scenes $corner -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
        set name [get_full_name [get_property $path endpoint]]
        if {[get_ports -quiet $name] eq {} && $name ni $misses} {
          lappend misses $name
        }
      }
    }
  }
  return $misses
}

# output ports are left to the rounds above
set crossing_inserted 0
for {set round 0} {$round < $shift_crossing_rounds} {incr round} {
  set misses [crossing_hold_misses $shift_crossing_margin]
  puts "round $round: [llength $misses] endpoints between clk_smp and clk_core below $shift_crossing_margin ns of shift-mode hold"
  if {$misses eq {}} {
    break
  }
  foreach endpoint $misses {
    set name [regsub -all {[^A-Za-z0-9]+} $endpoint _]
    insert_buffer -buffer_cell $shift_hold_cell -load_pins [get_pins $endpoint] \
      -buffer_name shift_crossing_${name}_$round -net_name shift_crossing_${name}_$round
    incr crossing_inserted
  }
  legalize
}
set misses [crossing_hold_misses $shift_crossing_margin]
puts "shift-mode hold: $crossing_inserted delay cells between clk_smp and clk_core, [llength $misses] endpoints still below $shift_crossing_margin ns"
if {$misses ne {}} {
  error "shift-mode hold between clk_smp and clk_core still below $shift_crossing_margin ns at [join [lrange $misses 0 9] {, }]"
}

check_placement -verbose
write_db $build_dir/5_1_shift.odb

# report
estimate_parasitics -placement
set report $build_dir/5_1_shift.rpt
report_checks -path_delay min -scenes fast -format end -group_path_count 5 > $report
report_checks -path_delay min -scenes slow -format end -group_path_count 5 >> $report
