# early branches
# each is a trunk buffer beside the clock pin, which drives the column up to
# a buffer beside its sinks, with delay stages ahead of the trunk buffer
lassign [[$block findBTerm $clock_port] getFirstPinLocation] found port_x port_y
set port_x [ord::dbu_to_microns $port_x]
set port_y [expr {[ord::dbu_to_microns $port_y] + 2 * $row_height}]
proc early_branch {iterms name} {
  set pins {}
  foreach iterm $iterms {
    $iterm connect $::clock_net
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set y [expr {[ord::dbu_to_microns $y] - $::macro_halo - $::row_height}]
  set trunk [insert_buffer -buffer_cell $::early_trunk_buffer -net [get_nets [$::clock_net getName]] \
    -load_pins $pins -location [list $::port_x $::port_y] -buffer_name clkbuf_${name}_trunk -net_name clk_${name}_trunk]
  set trunk_net [get_nets -of_objects [get_pins -of_objects $trunk -filter "direction == output"]]
  insert_buffer -buffer_cell $::early_buffer -net $trunk_net -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] $y] -buffer_name clkbuf_$name -net_name clk_$name
  return [list $trunk $pins]
}
proc add_delay_stages {first_buffer count name {source_net ""} {location ""}} {
  if {$source_net eq ""} {
    set source_net $::clock_net
    set location [list $::port_x $::port_y]
  }
  for {set stage 0} {$stage < $count} {incr stage} {
    set first_buffer [insert_buffer -buffer_cell $::early_buffer -net [get_nets [$source_net getName]] \
      -load_pins [get_pins -of_objects $first_buffer -filter "direction == input"] \
      -location $location -buffer_name clkbuf_${name}_delay -net_name clk_${name}_delay]
  }
  legalize
  return $first_buffer
}
lassign [early_branch $memory_clock_pins code] code_buffer code_sta_pins
lassign [early_branch $divider_pins divider] divider_buffer divider_sta_pins

# test clock
# in test mode the bus registers take clk_core through the multiplexer, so
# its input hangs on the divider's branch behind as many stages as the
# divider's clock-to-output and buffer take
set divider_net [[lindex $divider_pins 0] getNet]
$test_clock_pin connect $divider_net
set test_clock_sta_pin [get_pins [join $test_clock_input /]]
lassign [$test_clock_pin getAvgXY] found x y
for {set stage 0} {$stage < $test_clock_stages} {incr stage} {
  insert_buffer -buffer_cell $early_buffer -net [get_nets [$divider_net getName]] -load_pins $test_clock_sta_pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_test_delay -net_name clk_test_delay
}
legalize

read_constraints_after_tree

proc top_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}
set bus_pins [top_registers clk_axi]

# gated branches
# the tree builder hangs each clock gate on a leaf of the tree and builds its
# gated tree below it, which it does not balance against the rest: the
# registers behind the skid buffer's gates, the trc_ port registers among
# them, were signed off 1.48 ns after the mean (run T1). where they come late,
# the gates move up the tree to the deepest net that is early enough, a trunk
# buffer beside that net's driver and a buffer beside the gates, and delay
# stages ahead of the trunk buffer bring their registers level; where they
# come early, delay stages go between each gate and its leaf
proc is_clock_buffer {inst} {
  expr {[[$inst getMaster] getName] in [concat $::clock_buffers [list $::early_buffer $::early_trunk_buffer]]}
}
proc gated_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
set gates {}
set gated_pins {}
foreach name $balanced_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no clock gate $name"
  }
  lappend gates $gate
  lappend gated_pins {*}[gated_sinks $gate]
}
set register_pins {}
foreach pin [top_registers clk_core] {
  if {$pin ni $bus_pins && $pin ni $gated_pins} {
    lappend register_pins $pin
  }
}
puts "gated branches: [llength $gates] clock gates, [llength $gated_pins] registers behind them"

estimate_parasitics -placement
set gate_iterms [lmap gate $gates {$gate findITerm CLK}]
set gate_sta_pins [lmap gate $gates {get_pins "[$gate getName]/CLK"}]
set late [expr {[mean_late_arrival $gated_pins] - [mean_late_arrival $register_pins]}]
set gate_arrival [mean_late_arrival $gate_sta_pins]
puts [format "gated branches: registers %.3f ns after the others, gates at %.3f ns" $late $gate_arrival]
if {$late > 0.1} {
  # the deepest net up the tree, from the gates' own, whose driver's output
  # comes early enough to leave 0.3 ns for the two new buffers
  set target [expr {$gate_arrival - $late - 0.3}]
  set leaf_driver [net_driver [[lindex $gate_iterms 0] getNet]]
  if {$leaf_driver eq "NULL" || ![is_clock_buffer $leaf_driver]} {
    error "clock gate [[lindex $gates 0] getName] hangs on no clock buffer"
  }
  set source_net [[$leaf_driver findITerm A] getNet]
  while 1 {
    set driver [net_driver $source_net]
    if {$driver eq "NULL" || ![is_clock_buffer $driver]} {
      set source_net $clock_net
      break
    }
    if {[get_property [get_pins "[$driver getName]/X"] arrival_max_rise] <= $target} {
      break
    }
    set source_net [[$driver findITerm A] getNet]
  }
  # off their leaves, and the buffers left without loads go
  set leaf_nets [lmap iterm $gate_iterms {$iterm getNet}]
  foreach iterm $gate_iterms {
    $iterm disconnect
    $iterm connect $source_net
  }
  foreach net [lsort -unique $leaf_nets] {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![is_clock_buffer $driver]} {
        break
      }
      set upper [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $upper
    }
  }
  # the estimator is told of the edits above before the resizer's next one
  estimate_parasitics -placement
  set driver [net_driver $source_net]
  if {$driver eq "NULL"} {
    set source_xy [list $port_x $port_y]
  } else {
    lassign [$driver getLocation] x y
    set source_xy [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set gate_trunk [insert_buffer -buffer_cell $early_trunk_buffer -net [get_nets [$source_net getName]] \
    -load_pins $gate_sta_pins -location $source_xy -buffer_name clkbuf_gates_trunk -net_name clk_gates_trunk]
  lassign [[lindex $gate_iterms 0] getAvgXY] found x y
  insert_buffer -buffer_cell $early_buffer \
    -net [get_nets -of_objects [get_pins -of_objects $gate_trunk -filter "direction == output"]] \
    -load_pins $gate_sta_pins -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_gates -net_name clk_gates
  legalize
  puts "gated branches: gates taken to [$source_net getName]"

  set stages 0
  while 1 {
    estimate_parasitics -placement
    set late [expr {[mean_late_arrival $gated_pins] - [mean_late_arrival $register_pins]}]
    puts [format "gated branches: registers %.3f ns from the others after %d delay stages" $late $stages]
    set count [expr {int((-$late - 0.05) / $early_stage_delay)}]
    if {$count < 1 || $stages >= $early_stages} {
      break
    }
    set gate_trunk [add_delay_stages $gate_trunk $count gates $source_net $source_xy]
    incr stages $count
  }
} elseif {$late < -0.1} {
  # early: delay stages between each gate and its leaf
  set stages 0
  while 1 {
    set count [expr {int((-$late - 0.05) / $early_stage_delay)}]
    if {$count < 1 || $stages >= $early_stages} {
      break
    }
    for {set stage 0} {$stage < $count} {incr stage} {
      foreach gate $gates {
        lassign [[$gate findITerm CLK] getAvgXY] found x y
        set pin [get_pins "[$gate getName]/CLK"]
        insert_buffer -buffer_cell $early_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clkbuf_gates_delay -net_name clk_gates_delay
      }
    }
    legalize
    incr stages $count
    estimate_parasitics -placement
    set late [expr {[mean_late_arrival $gated_pins] - [mean_late_arrival $register_pins]}]
    puts [format "gated branches: registers %.3f ns from the others after %d delay stages at the gates" $late $stages]
  }
}
if {abs($late) > 0.15} {
  error [format "registers behind the clock gates clocked %.3f ns away from the others" $late]
}

# bus registers level with the core registers
# the divider's clock-to-output, the test multiplexer and the bus tree come
# after the divider, so its clock is taken early by that much
set stages 0
while 1 {
  estimate_parasitics -placement
  set register_arrival [mean_late_arrival $register_pins]
  set bus_arrival [mean_late_arrival $bus_pins]
  set early [expr {$register_arrival - $bus_arrival}]
  puts [format "bus clock: core registers %.3f ns, bus registers %.3f ns, early by %.3f ns after %d delay stages" \
    $register_arrival $bus_arrival $early $stages]
  set count [expr {int(($early - 0.05) / $early_stage_delay)}]
  if {$count < 1 || $stages >= $early_stages} {
    break
  }
  set divider_buffer [add_delay_stages $divider_buffer $count divider]
  incr stages $count
}
if {abs($early) > 0.15} {
  error [format "bus registers clocked %.3f ns away from the core registers" $early]
}

# code memory lead at the slow corner
set stages 0
while 1 {
  estimate_parasitics -placement
  set register_arrival [mean_late_arrival $register_pins]
  set code_arrival [mean_late_arrival $code_sta_pins]
  set lead [expr {$register_arrival - $code_arrival}]
  puts [format "code memory clock: registers %.3f ns, memory %.3f ns, lead %.3f ns after %d delay stages" \
    $register_arrival $code_arrival $lead $stages]
  set count [expr {int(($lead - $code_clock_lead) / $early_stage_delay)}]
  if {$count < 1 || $stages >= $early_stages} {
    break
  }
  set code_buffer [add_delay_stages $code_buffer $count code]
  incr stages $count
}
if {$lead < $code_clock_lead - 0.15} {
  error [format "code memory clock leads the registers by %.3f ns, short of %.3f ns" $lead $code_clock_lead]
}
set clock_branch_summary [format "bus registers early by %.3f ns, code memory clock lead %.3f ns at the slow corner" $early $lead]
