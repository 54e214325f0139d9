set clock_tree_built 1
source flow/load.tcl
source flow/groups.tcl
set_thread_count $backend_threads

# the last misses of sign-off, mended on the routed top in the shift-mode
# constraints, cell by cell as T18 named them
read_partition_timing
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
load_checkpoint $build_dir/$eco_in.odb
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -]

# the sign-off corners' capacitance, as the ECO rounds read it
set corner_capacitance {slow 1.12 fast 0.88}
dict for {corner factor} $corner_capacitance {
  set scaled $build_dir/${eco_in}_$corner.spef
  exec python3 flow/scale_spef.py $build_dir/$eco_in.spef $scaled $factor >@ stdout 2>@ stderr
  read_spef -corner $corner $scaled
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# capacitance
# T18 read beat_data[25]_reg/Q at 309.1 fF and fanout14470/X at 302.5 fF
# against 300 at the slow corner, where repair on this extraction found the
# nets and changed nothing, so both drivers take the next drive strength
set resized {}
foreach name {{beat_data\[25\]_reg} fanout14470} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name to size up"
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem strength]} {
    error "$name: no drive strength in $master"
  }
  set bigger {}
  foreach candidate {2 4 8 16} {
    if {$candidate > $strength && [[ord::get_db] findMaster $stem$candidate] ne "NULL"} {
      set bigger [[ord::get_db] findMaster $stem$candidate]
      break
    }
  }
  if {$bigger eq {}} {
    error "$name: nothing stronger than $master"
  }
  $inst swapMaster $bigger
  lappend resized "$name [$bigger getName]"
}
puts "routed fix: sized up [join $resized {, }]"

# output ports in shift
# T18 read scan_out[32] at -0.011 ns of hold at the fast corner, the sample
# clock's chain after routing, where the shift stage had held 0.1 ns. this
# session, with both corners loaded, reads it met, so the port is named
foreach port {scan_out[32]} {
  set driver {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {}} {
    error "$port has no driving cell"
  }
  set input [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == input"]
  set name [regsub -all {[^A-Za-z0-9]+} $port _]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $input -buffer_name routed_hold_$name -net_name routed_hold_$name
  puts "routed fix: delay cell ahead of $port"
}
legalize

# only the nets whose pins changed or moved lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "routed fix: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route_with_antennas -output_drc $build_dir/${eco_out}_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0 || [check_antennas] || ![design_is_routed]} {
  write_db $build_dir/${eco_out}_failed.odb
  error "routed fix left $violations violations, [check_antennas] antenna nets"
}

# the database is written before extraction, which drops the router's patches
write_db $build_dir/$eco_out.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$eco_out.spef
set open [exec python3 flow/open_nets.py $build_dir/$eco_out.spef]
if {[llength $open] > 0} {
  error "open after the routed fix: [join $open { }]"
}
