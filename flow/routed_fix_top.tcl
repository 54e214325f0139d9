set clock_tree_built 1
source flow/load.tcl
source flow/groups.tcl
set_thread_count $backend_threads

# the last misses of sign-off, mended on the routed top in the shift-mode
# constraints, cell by cell as the layout's sign-off named them
source $::env(ROUTED_FIX)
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

# capacitance, each driver at the next drive strength
set resized {}
foreach name $routed_sized_up {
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

# output ports short of hold in shift, a delay cell ahead of each
foreach port $routed_hold_ports {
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

# clock branches that sign-off read late or early: a clock buffer takes an
# earlier net, a clock gate gets a buffer beside it to drive its output wire
# or a delay cell ahead of its clock pin. a buffer that the retap leaves
# without a load goes
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}
set retapped {}
set rewired {}
set gate_buffers {}
foreach {name net_name} $routed_clock_taps {
  set inst [$block findInst $name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "no clock buffer $name or net $net_name to retap"
  }
  set input [$inst findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $net
  lappend retapped "$name from [$old getName] to $net_name"
  dict set rewired [$net getName] $net
  set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
    }
    set upstream [[$driver findITerm A] getNet]
    dict set rewired [$upstream getName] $upstream
    lappend retapped "[$driver getName] removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
  } else {
    dict set rewired [$old getName] $old
  }
}
foreach name $routed_gate_buffers {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no clock gate $name"
  }
  set gated [[$gate findITerm GCLK] getNet]
  set load_iterms [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set loads [lmap iterm $load_iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set buffer_name routed_clock_[regsub -all {[^A-Za-z0-9]+} $name _]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -buffer_name $buffer_name -net_name $buffer_name

  # the tool appends a number to the names, so the buffer is found as the
  # new driver of the loads
  set buffer [net_driver_inst [[lindex $load_iterms 0] getNet]]
  if {$buffer eq {} || $buffer eq $gate} {
    error "no buffer between $name and its loads"
  }
  lappend gate_buffers $buffer $gate
  lappend retapped "[$buffer getName] beside $name"
}
foreach name $routed_gate_delays {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no clock gate $name"
  }
  set buffer_name routed_clock_delay_[regsub -all {[^A-Za-z0-9]+} $name _]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $name/CLK] -buffer_name $buffer_name -net_name $buffer_name
  set buffer [net_driver_inst [[$gate findITerm CLK] getNet]]
  if {$buffer eq {}} {
    error "no delay cell ahead of $name"
  }
  lappend gate_buffers $buffer $gate
  lappend retapped "[$buffer getName] ahead of $name"
}
if {[llength $retapped] > 0} {
  puts "routed fix: [join $retapped {, }]"
}
legalize

# legalization lets a new cell join the placement group of its loads, which
# would take a gate's buffer or delay cell to them, so each joins its gate's group
# instead and is placed beside the gate
foreach {buffer gate} $gate_buffers {
  if {[$buffer getGroup] ne "NULL"} {
    [$buffer getGroup] removeInst $buffer
  }
  if {[$gate getGroup] ne "NULL"} {
    [$gate getGroup] addInst $buffer
  }
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
}
if {[llength $gate_buffers] > 0} {
  detailed_placement
}
foreach {buffer gate} $gate_buffers {
  lassign [$buffer getLocation] x y
  lassign [$gate getLocation] gate_x gate_y
  set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double([$block getDbUnitsPerMicron])}]
  if {$distance > 20.0} {
    error "[$buffer getName] placed [format %.1f $distance] um from its gate"
  }
  puts [format "routed fix: %s %.1f um from its gate" [$buffer getName] $distance]
}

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
set touched [dict merge $touched $rewired]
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
