set clock_tree_built 1
source flow/load.tcl
set_thread_count $backend_threads
read_partition_timing
load_checkpoint $::env(ECO_START)
set_routing_layers -signal [join $route_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# every cell of the start, for the stage's figures
set handle [open $build_dir/eco_start_cells.txt w]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $handle [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
close $handle

set handle [open $build_dir/eco_start_nets.txt w]
foreach net [$block getNets] {
  puts $handle [$net getName]
}
close $handle

remove_fillers
global_route -start_incremental

# the cone list
set registers {}
set gates {}
set leaves {}
set sinks {}
set handle [open $build_dir/eco_cones/cones.txt]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} {
    continue
  }
  switch [lindex $line 0] {
    register {lappend registers [lrange $line 1 end]}
    cell {lappend gates [lrange $line 1 end]}
    leaf {dict set leaves [lindex $line 1] [lrange $line 2 end]}
    sink {lappend sinks [lrange $line 1 end]}
    default {error "unparsed line of the cone list: $line"}
  }
}
close $handle
puts "cone list: [llength $registers] new registers, [llength $gates] gates, [dict size $leaves] leaves, [llength $sinks] changed points"

# names as the database keeps them
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc new_name {name} {
  string trim [regsub -all {[^A-Za-z0-9]+} $name _] _
}
proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

# new registers as scan flip-flops, gates under new names
set created {}
set new_insts {}
set register_insts {}
foreach record $registers {
  lassign $record name master reference pins
  set scan_master [regsub {^sg13g2_df} $master sg13g2_sdf]
  set lib_master [[ord::get_db] findMaster $scan_master]
  if {$lib_master eq "NULL"} {
    error "no scan twin $scan_master of $master"
  }
  set inst [odb::dbInst_create $block $lib_master [db_name $name]]
  dict set created $name $inst
  dict set register_insts $name $inst
  lappend new_insts $inst
}
# new names start with ECO_PREFIX, so that a second eco on a database that
# holds the first one's cells and nets takes names of its own
set prefix eco
if {[info exists ::env(ECO_PREFIX)]} {
  set prefix $::env(ECO_PREFIX)
}

# cells that ECO_NAMED_CELLS matches keep their synthesis names, and so do
# the nets they drive, so that a later metal change finds them by name
set named_patterns {}
if {[info exists ::env(ECO_NAMED_CELLS)]} {
  set named_patterns $::env(ECO_NAMED_CELLS)
}
proc is_named {name} {
  foreach pattern $::named_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set named_insts {}
set named_outputs {}
foreach record $gates {
  lassign $record name master pins
  if {[is_named $name]} {
    if {[$block findInst [db_name $name]] ne "NULL"} {
      error "$name is in the database already"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
    dict set named_insts $name $inst
    lappend named_outputs {*}[dict values $pins]
  } else {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_[new_name $name]]
  }
  dict set created $name $inst
  lappend new_insts $inst
}

# cone nets under new names, but a new register's output keeps the name
# that synthesis gave it where that is free
set nets {}
set register_outputs {}
foreach record $registers {
  dict set register_outputs [dict get [lindex $record end] Q] 1
}
foreach name $named_outputs {
  dict set register_outputs $name 1
}
proc cone_net {name} {
  if {[dict exists $::nets $name]} {
    return [dict get $::nets $name]
  }
  set net_name ${::prefix}_net_[new_name $name]
  if {[dict exists $::register_outputs $name] && [$::block findNet [db_name $name]] eq "NULL"} {
    set net_name [db_name $name]
  }
  set net [odb::dbNet_create $::block $net_name]
  dict set ::nets $name $net
  return $net
}

# pins on cone nets are joined now, pins on leaves once the cells stand
set leaf_loads {}
foreach record [concat $registers $gates] {
  set name [lindex $record 0]
  set pins [lindex $record end]
  set inst [dict get $created $name]
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "no pin $pin on $name"
    }
    if {[dict exists $leaves $net_name]} {
      lappend leaf_loads [list $iterm [dict get $leaves $net_name]]
    } else {
      $iterm connect [cone_net $net_name]
    }
  }
}

# changed points onto the new cones
set touched {}
set freed {}
foreach record $sinks {
  if {[lindex $record 0] eq "inst"} {
    lassign $record kind name pin net_name
    set iterm [[find_inst $name] findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
      dict set touched [$old_net getName] $old_net
      lappend freed $old_net
    }
    $iterm disconnect
    if {[dict exists $leaves $net_name]} {
      lappend leaf_loads [list $iterm [dict get $leaves $net_name]]
    } else {
      $iterm connect [cone_net $net_name]
    }
  } else {
    lassign $record kind name net_name
    set bterm [$block findBTerm $name]
    set old_net [$bterm getNet]
    dict set touched [$old_net getName] $old_net
    lappend freed $old_net
    $bterm disconnect
    $bterm connect [cone_net $net_name]
  }
}

# constants from tie cells of their own, one a pin as in the released top
set tie_count 0
set loads {}
foreach load $leaf_loads {
  lassign $load iterm leaf
  if {[lindex $leaf 0] ne "const"} {
    lappend loads $load
    continue
  }
  set master [expr {[lindex $leaf 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_tie_$tie_count]
  set net [odb::dbNet_create $block ${prefix}_tie_net_$tie_count]
  [$tie findITerm [expr {[lindex $leaf 1] ? "L_HI" : "L_LO"}]] connect $net
  $iterm connect $net
  lappend new_insts $tie
  incr tie_count
}
set leaf_loads $loads

# sweep
# gates whose every load went with the old cones, and the diodes on their
# nets, until none is left. registers, clock gates and macros stay
set swept {}
proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
      incr count
    }
  }
  return $count
}
proc is_sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst isFixed]} {
    return 0
  }
  return 1
}
set destroyed {}
while {[llength $freed] > 0} {
  set freed [lassign $freed net]
  if {[dict exists $destroyed $net] || [net_loads $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || ![is_sweepable [lindex $drivers 0]]} {
    continue
  }
  set driver [lindex $drivers 0]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $driver} {
      lappend swept [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
  }
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND}} {
      dict set touched [$input_net getName] $input_net
      lappend freed $input_net
    }
  }
  lappend swept [list [$driver getName] [[$driver getMaster] getName]]
  dict unset touched [$net getName]
  dict set destroyed $net 1
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "sweep: [llength $swept] cells removed"
set handle [open $build_dir/eco_swept.txt w]
foreach item $swept {
  puts $handle $item
}
close $handle

# leaf sources
proc leaf_net {leaf} {
  lassign $leaf kind name pin
  if {$kind eq "inst"} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "leaf $name/$pin has no net in the database"
    }
    return [$iterm getNet]
  }
  if {$kind eq "port"} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name"
    }
    return [$bterm getNet]
  }
  error "leaf of unknown kind: $leaf"
}
proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
proc net_xy {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return [inst_xy $driver]
  }
  set bterm [lindex [$net getBTerms] 0]
  lassign [$bterm getFirstPinLocation] found x y
  list $x $y
}

# placement
# a new cell starts at the mean place of what it connects to, leaf drivers
# and changed registers held where they stand, and is legalized once every
# other cell is locked
set neighbours {}
foreach load $leaf_loads {
  lassign $load iterm leaf
  dict lappend neighbours [[$iterm getInst] getName] [net_xy [leaf_net $leaf]]
}
dict for {name net} $nets {
  set members {}
  foreach iterm [$net getITerms] {
    lappend members [$iterm getInst]
  }
  foreach inst $members {
    foreach other $members {
      if {$other ne $inst} {
        dict lappend neighbours [$inst getName] $other
      }
    }
  }
}
# a named cell that drives nothing starts beside the named cell of its own
# scope that does: the other-value tie of a revision bit beside its partner
proc name_scope {name} {
  string range $name 0 [expr {[string last . $name] - 1}]
}
set named_partners {}
dict for {name inst} $named_insts {
  if {[dict exists $neighbours [$inst getName]]} {
    continue
  }
  dict for {other other_inst} $named_insts {
    if {$other ne $name && [name_scope $other] eq [name_scope $name] && [dict exists $neighbours [$other_inst getName]]} {
      dict lappend neighbours [$inst getName] $other_inst
      dict set named_partners $name $other_inst
    }
  }
  if {![dict exists $neighbours [$inst getName]]} {
    error "named cell $name drives nothing and has no partner in [name_scope $name]"
  }
}
set positions {}
set sum_x 0
set sum_y 0
set count 0
dict for {name items} $neighbours {
  foreach item $items {
    if {[llength $item] == 2} {
      lassign $item x y
    } elseif {[lsearch -exact $new_insts $item] < 0} {
      lassign [inst_xy $item] x y
    } else {
      continue
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
foreach inst $new_insts {
  dict set positions [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {![dict exists $neighbours $name]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach item [dict get $neighbours $name] {
      if {[llength $item] == 2} {
        lassign $item item_x item_y
      } elseif {[dict exists $positions [$item getName]]} {
        lassign [dict get $positions [$item getName]] item_x item_y
      } else {
        lassign [inst_xy $item] item_x item_y
      }
      set x [expr {$x + $item_x}]
      set y [expr {$y + $item_y}]
      incr count
    }
    dict set positions $name [list [expr {$x / $count}] [expr {$y / $count}]]
  }
}
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
global_connect

# dont_touch only once the supplies are joined, because it keeps
# global_connect off a cell
dict for {name inst} $named_insts {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "$name/[[$iterm getMTerm] getName] has no supply net"
    }
  }
  $inst setDoNotTouch 1
  puts "dont_touch: $name"
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# legalization of some cells with every other cell locked
proc legalize_alone {insts} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# each partner-less named cell then tries its partner's right and left
# edges, legalized alone, and keeps the nearer place: the revision's ties
# all start at one place, and the first legalization left a pair up to
# 10 um apart
dict for {name partner} $named_partners {
  set inst [dict get $named_insts $name]
  set best {}
  foreach side {right left} {
    set box [$partner getBBox]
    set x [expr {$side eq "right" ? [$box xMax] : [$box xMin] - [[$inst getMaster] getWidth]}]
    $inst setLocation $x [$box yMin]
    legalize_alone [list $inst]
    lassign [inst_xy $inst] inst_x inst_y
    lassign [inst_xy $partner] partner_x partner_y
    set distance [expr {abs($inst_x - $partner_x) + abs($inst_y - $partner_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance [$inst getLocation] [$inst getOrient]]
    }
  }
  lassign $best distance location orient
  $inst setLocation {*}$location
  $inst setOrient $orient
  puts [format "beside: %s %.2f um from %s" $name [ord::dbu_to_microns [expr {round($distance)}]] [$partner getName]]
}
if {[dict size $named_partners] > 0} {
  check_placement -verbose
}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# leaves join the net of their signal nearest the load with room for it,
# the source's own net or one after a buffer of its tree
set max_fanout 8
proc distance {inst net} {
  lassign [inst_xy $inst] x y
  set best [expr {1e18}]
  set points [list [net_xy $net]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [inst_xy [$iterm getInst]]
    }
  }
  foreach point $points {
    lassign $point point_x point_y
    set best [expr {min($best, abs($point_x - $x) + abs($point_y - $y))}]
  }
  return $best
}
# a net on a path with little setup slack is passed over where another
# has room: the first run hung new reset loads on the reset tree's branch
# into u_ch1, and its slack fell from +0.096 ns to +0.073 ns
set leaf_slack_floor 0.3
proc net_slack {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set pin [get_ports [[lindex [$net getBTerms] 0] getName]]
  } else {
    set output [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set pin [get_pins "[$driver getName]/[[$output getMTerm] getName]"]
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}
proc nearest_with_room {inst candidates what} {
  set roomy {}
  foreach net $candidates {
    if {[net_loads $net] < $::max_fanout} {
      lappend roomy $net
    }
  }
  set easy [lmap net $roomy {expr {[net_slack $net] >= $::leaf_slack_floor ? $net : [continue]}}]
  if {[llength $easy] > 0} {
    set roomy $easy
  }
  set best "NULL"
  set best_distance 0
  foreach net $roomy {
    set d [distance $inst $net]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    error "no net of $what has room for another load near [$inst getName]"
  }
  return $best
}
proc buffer_tree {net} {
  set tree [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend tree $output
          lappend pending $output
        }
      }
    }
  }
  return $tree
}
estimate_parasitics -placement

# a leaf whose net and buffer tree lack room for all its new loads drives
# them through a buffer of its own where ECO_LEAF_BUFFER names a master:
# the read-data cones of ID[3:0] take up to seven loads of address bits
# whose nets carry six already
if {[info exists ::env(ECO_LEAF_BUFFER)]} {
  set leaf_buffer_master [[ord::get_db] findMaster $::env(ECO_LEAF_BUFFER)]
  set by_leaf {}
  foreach load $leaf_loads {
    dict lappend by_leaf [lindex $load 1] [lindex $load 0]
  }
  set kept {}
  set leaf_buffers {}
  dict for {leaf iterms} $by_leaf {
    set room 0
    foreach net [buffer_tree [leaf_net $leaf]] {
      incr room [expr {max(0, $max_fanout - [net_loads $net])}]
    }
    if {$room >= [llength $iterms]} {
      foreach iterm $iterms {
        lappend kept [list $iterm $leaf]
      }
      continue
    }
    if {[llength $iterms] > $max_fanout} {
      error "leaf $leaf takes [llength $iterms] new loads, more than one buffer drives"
    }
    set number [llength $leaf_buffers]
    set buffer [odb::dbInst_create $block $leaf_buffer_master ${prefix}_leaf_buffer_$number]
    set net [odb::dbNet_create $block ${prefix}_leaf_net_$number]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      $iterm connect $net
      lassign [inst_xy [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $buffer setLocation [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    lappend leaf_buffers $buffer
    lappend kept [list [$buffer findITerm A] $leaf]
    puts "leaf buffer: [$buffer getName] drives [llength $iterms] loads of $leaf, whose tree has room for $room"
  }
  set leaf_loads $kept
  if {[llength $leaf_buffers] > 0} {
    global_connect
    legalize_alone $leaf_buffers
    check_placement -verbose
    estimate_parasitics -placement
  }
}

foreach load $leaf_loads {
  lassign $load iterm leaf
  set inst [$iterm getInst]
  set net [nearest_with_room $inst [buffer_tree [leaf_net $leaf]] $leaf]
  $iterm connect $net
  dict set touched [$net getName] $net
}

# clocks
# a new register joins a leaf net of its own clock with room for it: one
# that a register of the old netlist on the same clock net hangs on, behind
# the same source up the tree, at the clock's usual arrival
proc clock_source {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return port:[[lindex [$net getBTerms] 0] getName]
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return [$driver getName]
    }
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
}
proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set leaf_clock_nets {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]] || [lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net ne "NULL"} {
    dict set leaf_clock_nets [$net getName] $net
  }
}
set clock_joined {}
foreach record $registers {
  lassign $record name master reference
  set inst [dict get $register_insts $name]
  set reference_pin [[find_inst $reference] findITerm CLK]
  set clocks [lsort [lmap clock [get_property [sta_pin $reference_pin] clocks] {get_name $clock}]]
  set source [clock_source [$reference_pin getNet]]
  set candidates {}
  set arrivals {}
  dict for {net_name net} $leaf_clock_nets {
    set sink [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {[clock_source $net] ne $source} {
      continue
    }
    if {[lsort [lmap clock [get_property [sta_pin $sink] clocks] {get_name $clock}]] ne $clocks} {
      continue
    }
    lappend candidates $net
    lappend arrivals [get_property [sta_pin $sink] arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set usual {}
  foreach net $candidates arrival $arrivals {
    if {abs($arrival - $mean) <= 0.15} {
      lappend usual $net
    }
  }
  set net [nearest_with_room $inst $usual "clock $clocks"]
  [$inst findITerm CLK] connect $net
  dict set touched [$net getName] $net
  dict set clock_joined $name [list [$net getName] $clocks]
  puts "clock: $name on [$net getName] ($clocks, [net_loads $net] loads)"
}

# scan enable, from the nets that drive the scan enables of the released flip-flops
set enable_nets {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [lsearch -exact $new_insts $inst] >= 0 || [$enable getNet] eq "NULL"} {
    continue
  }
  dict set enable_nets [[$enable getNet] getName] [$enable getNet]
}
foreach record $registers {
  set inst [dict get $register_insts [lindex $record 0]]
  set net [nearest_with_room $inst [dict values $enable_nets] scan_en]
  [$inst findITerm SCE] connect $net
  dict set touched [$net getName] $net
}

# scan chains
# each top chain, scan_in to scan_out, as the flip-flops whose scan inputs
# it passes through, with the net ahead of each scan input
proc chain_of {port} {
  set net [[$::block findBTerm $port] getNet]
  set chain {}
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match sg13g2_sdf* [[$driver getMaster] getName]]} {
      set chain [linsert $chain 0 $driver]
      set net [[$driver findITerm SCD] getNet]
    } else {
      set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
  }
  return $chain
}
proc first_stage {inst} {
  foreach pattern $::synchronizer_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
set chains {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set bit [expr {$scan_first_port + $i}]
  set chain [chain_of "scan_out\[$bit\]"]
  set clocks [lsort -unique [lmap inst $chain {get_name [lindex [get_property [sta_pin [$inst findITerm CLK]] clocks] 0]}]]
  if {[llength $clocks] != 1} {
    error "chain at scan_out\[$bit\] runs on [llength $clocks] clocks"
  }
  dict set chains $bit [list $clocks $chain]
  puts "chain $bit: [llength $chain] flip-flops on $clocks"
}

# a synchronizer's first stage goes in with its second stage right after it
set groups {}
set grouped {}
foreach record $registers {
  set name [lindex $record 0]
  set inst [dict get $register_insts $name]
  if {![first_stage $inst]} {
    continue
  }
  set output_net [[$inst findITerm Q] getNet]
  set second {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [lsearch -exact $new_insts [$iterm getInst]] >= 0} {
      lappend second [$iterm getInst]
    }
  }
  if {[llength $second] != 1} {
    error "first stage $name drives [llength $second] new registers"
  }
  lappend groups [list $inst [lindex $second 0]]
  lappend grouped $inst [lindex $second 0]
}
foreach record $registers {
  set inst [dict get $register_insts [lindex $record 0]]
  if {[lsearch -exact $grouped $inst] < 0} {
    lappend groups [list $inst]
  }
}

# each group goes between two flip-flops of a chain of its clock where it
# adds the least wire, never after a synchronizer's first stage
proc manhattan {a b} {
  lassign [inst_xy $a] ax ay
  lassign [inst_xy $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set chain_report {}
foreach group $groups {
  set head [lindex $group 0]
  set tail [lindex $group end]
  set clock [lindex [dict get $clock_joined [regsub -all {\\} [$head getName] {}]] 1]
  set best {}
  set best_cost 0
  dict for {bit item} $chains {
    lassign $item chain_clock chain
    if {$chain_clock ne $clock || [llength $chain] + [llength $group] > $scan_max_length} {
      continue
    }
    for {set k 0} {$k < [llength $chain] - 1} {incr k} {
      set before [lindex $chain $k]
      set after [lindex $chain [expr {$k + 1}]]
      if {[first_stage $before]} {
        continue
      }
      set cost [expr {[manhattan $before $head] + [manhattan $head $tail] + [manhattan $tail $after] - [manhattan $before $after]}]
      if {$best eq {} || $cost < $best_cost} {
        set best [list $bit $k]
        set best_cost $cost
      }
    }
  }
  if {$best eq {}} {
    error "no chain of $clock takes [$head getName]"
  }
  lassign $best bit k
  lassign [dict get $chains $bit] chain_clock chain
  set after [lindex $chain [expr {$k + 1}]]
  set scan_input [$after findITerm SCD]
  set ahead [$scan_input getNet]
  foreach inst $group {
    [$inst findITerm SCD] connect $ahead
    dict set touched [$ahead getName] $ahead
    set ahead [[$inst findITerm Q] getNet]
  }
  $scan_input connect $ahead
  dict set touched [$ahead getName] $ahead
  set chain [concat [lrange $chain 0 $k] $group [lrange $chain [expr {$k + 1}] end]]
  dict set chains $bit [list $chain_clock $chain]
  foreach inst $group {
    lappend chain_report [list [$inst getName] $bit [lindex [dict get $chains $bit] 1 0 0]]
    puts [format "scan: %s into the chain at scan_out\[%d\] after %s, %.1f um of added wire" \
      [$inst getName] $bit [[lindex $chain $k] getName] [ord::dbu_to_microns [expr {round($best_cost)}]]]
  }
}
set handle [open $build_dir/eco_chains.txt w]
dict for {bit item} $chains {
  puts $handle [list $bit [lindex $item 0] [llength [lindex $item 1]]]
}
close $handle

# routing
# only the nets whose pins changed lose their wires
set rerouted {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[dict exists $destroyed $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
set handle [open $build_dir/eco_rerouted_place.txt w]
puts $handle [join $rerouted "\n"]
close $handle
puts "eco: [llength $new_insts] cells added, [llength $swept] removed, [llength $rerouted] nets rerouted"

# every pin connected, no net beyond the fanout limit
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
write_db $build_dir/2_eco_place.odb

# report on the global routes
estimate_parasitics -global_routing
set report $build_dir/2_eco_place.rpt
report_slacks $report
set new_cells {}
foreach inst $new_insts {
  lappend new_cells [get_cells [$inst getName]]
}
report_checks -path_delay max -scenes slow -through [get_pins -of_objects $new_cells] -format end -group_path_count 20 >> $report
report_checks -path_delay min -scenes fast -through [get_pins -of_objects $new_cells] -format end -group_path_count 20 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
