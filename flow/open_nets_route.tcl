set clock_tree_built 1
source flow/load.tcl
source flow/groups.tcl
set_thread_count $backend_threads

read_partition_timing
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
load_checkpoint $build_dir/$eco_in.odb
set_routing_layers -signal [join $signal_layers -]

proc route_again {nets} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route_with_antennas -output_drc $::build_dir/${::eco_out}_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0 || [check_antennas] || ![design_is_routed]} {
    write_db $::build_dir/${::eco_out}_failed.odb
    error "routing of the open nets left $violations violations, [check_antennas] antenna nets"
  }
}

# the database is written before extraction, which drops the router's patches
proc open_after_extraction {} {
  write_db $::build_dir/$::eco_out.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  write_spef $::build_dir/$::eco_out.spef
  return [exec python3 flow/open_nets.py $::build_dir/$::eco_out.spef]
}

# nets whose extraction leaves a pin apart from the driver
# the router joined one branch of a spare tie net of two flip-flops only
# through a via that the extraction did not take as a junction (runs G2,
# U2, U4 and H2), and routed again at the same width it came out the same.
# at a wider width and spacing U4's net extracts whole
set open [exec python3 flow/open_nets.py $build_dir/$eco_in.spef]
puts "open nets in $eco_in: [llength $open] [join $open { }]"
if {[llength $open] > 0} {
  create_ndr -name open_net_wide -spacing {Metal1:Metal5 0.42} -width {Metal1:Metal5 0.3}
  foreach name $open {
    assign_ndr -ndr open_net_wide -net $name
  }
  route_again [lmap name $open {$block findNet $name}]
  set open [open_after_extraction]
} else {
  write_db $build_dir/$eco_out.odb
  file copy -force $build_dir/$eco_in.spef $build_dir/$eco_out.spef
}

# H2's net stayed open at the wider rule. its flip-flops' data and scan
# inputs then take the group's high tie, whose reset pins leave room, which
# changes no spare's use, since their clocks stay tied low
if {[llength $open] > 0} {
  puts "open at the wider rule: [join $open { }]"
  set nets {}
  foreach name $open {
    set low [$block findNet $name]
    set high [$block findNet [regsub {_low_[0-9]+$} $name _high_0]]
    if {![string match spare_*_low_* $name] || $high eq "NULL"} {
      error "$name stays open and is no spare tie net"
    }
    set moved {}
    foreach iterm [$low getITerms] {
      if {[string match *_sdfrbpq_1_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] in {D SCD SCE}} {
        lappend moved $iterm
      }
    }
    if {[llength $moved] == 0 || [llength [$high getITerms]] + [llength $moved] > 9} {
      error "$name: [llength $moved] flip-flop inputs do not fit on [$high getName]"
    }
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $high
    }
    puts "$name: [llength $moved] flip-flop inputs moved to [$high getName]"
    lappend nets $low $high
  }
  route_again $nets
  set open [open_after_extraction]
}
if {[llength $open] > 0} {
  error "still open after routing again: [join $open { }]"
}
