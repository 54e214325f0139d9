# flip-flops of each clock
set domains {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_sdf*"] {
  set clocks [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks]
  if {[llength $clocks] != 1} {
    error "scan flip-flop [get_full_name $cell] is reached by [llength $clocks] clocks"
  }
  dict incr domains [get_name [lindex $clocks 0]]
}

# shortest chains that the ports allow with every chain in one clock domain
set chain_length [expr {max(1, int(ceil(double([tcl::mathop::+ {*}[dict values $domains]]) / $scan_chains)))}]
while {1} {
  set chains 0
  dict for {clock flops} $domains {
    incr chains [expr {int(ceil(double($flops) / $chain_length))}]
  }
  if {$chains <= $scan_chains} {
    break
  }
  incr chain_length
}
puts "scan: [dict size $domains] clock domains ($domains), $chains chains of at most $chain_length"
if {$chain_length > $scan_max_length} {
  puts "scan: $scan_chains chains allow no shorter chain than $chain_length flip-flops"
}

# the tool numbers chain ports from 0, so the top's ports take the low
# names for the stitch and the channels' ports step aside meanwhile
proc rename_port {from to} {
  set bterm [$::block findBTerm $from]
  if {$bterm eq "NULL"} {
    error "no port $from"
  }
  $bterm rename $to
}
proc swap_scan_ports {direction} {
  for {set i 0} {$i < $::scan_chains} {incr i} {
    set top_port [expr {$::scan_first_port + $i}]
    foreach dir {in out} {
      if {$direction eq "down"} {
        rename_port "scan_${dir}\[$i\]" "scan_${dir}_channel\[$i\]"
        rename_port "scan_${dir}\[$top_port\]" "scan_${dir}\[$i\]"
      } else {
        rename_port "scan_${dir}\[$i\]" "scan_${dir}\[$top_port\]"
        rename_port "scan_${dir}_channel\[$i\]" "scan_${dir}\[$i\]"
      }
    }
  }
}
swap_scan_ports down

insert_scan_chains -max_length $chain_length

swap_scan_ports up

# no chain ends on the first stage of a synchronizer, where its scan output
# would join the crossing, nor on the bus clock divider, whose clock comes
# early by design and whose place at a chain's end would put it on a port
# path in shift mode. such a flip-flop swaps places with the nearest one
# before it that is none
proc first_stage {inst} {
  foreach pattern [concat $::synchronizer_first_stages [list $::divider_register]] {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
for {set i 0} {$i < $scan_chains} {incr i} {
  set port [$block findBTerm "scan_out\[[expr {$scan_first_port + $i}]\]"]
  set last [scan_driver [$port getNet]]
  if {$last eq "NULL" || ![first_stage $last]} {
    continue
  }
  set moved $last
  while {$moved ne "NULL" && [first_stage $moved]} {
    set moved [scan_driver [[$moved findITerm SCD] getNet]]
  }
  if {$moved eq "NULL"} {
    error "chain at [$port getName] holds synchronizer stages only"
  }
  set before [[$moved findITerm SCD] getNet]
  set after [$moved findITerm Q]
  set after_net [$after getNet]
  foreach iterm [$after_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm connect $before
    }
  }
  [$moved findITerm SCD] connect [$port getNet]
  $port connect $after_net
  puts "scan: [$moved getName] moved to the end of the chain at [$port getName], after [$last getName]"
}

# nor does a chain start on the divider: it swaps places with the flip-flop
# after it
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads $iterm
    }
  }
  return $loads
}
for {set i 0} {$i < $scan_chains} {incr i} {
  set port [$block findBTerm "scan_in\[[expr {$scan_first_port + $i}]\]"]
  set head_net [$port getNet]
  set first_loads [scan_loads $head_net]
  if {[llength $first_loads] != 1} {
    error "[$port getName] drives [llength $first_loads] scan inputs"
  }
  set first [[lindex $first_loads 0] getInst]
  if {[$first getName] ne $divider_register} {
    continue
  }
  set first_net [[$first findITerm Q] getNet]
  set second_loads [scan_loads $first_net]
  if {[llength $second_loads] != 1} {
    error "chain at [$port getName] holds the divider alone"
  }
  set second [[lindex $second_loads 0] getInst]
  set second_net [[$second findITerm Q] getNet]
  set after_loads [scan_loads $second_net]
  set after_ports {}
  foreach bterm [$second_net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend after_ports $bterm
    }
  }
  [$second findITerm SCD] connect $head_net
  [$first findITerm SCD] connect $second_net
  foreach iterm $after_loads {
    $iterm connect $first_net
  }
  foreach bterm $after_ports {
    $bterm connect $first_net
  }
  puts "scan: [$second getName] moved to the start of the chain at [$port getName], before [$first getName]"
}

# the tie cells that held the unused scan outputs low
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set net [[$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# every one of the top's scan ports on a chain
for {set i 0} {$i < $scan_chains} {incr i} {
  set bit [expr {$scan_first_port + $i}]
  set first [$block findBTerm "scan_in\[$bit\]"]
  set last [$block findBTerm "scan_out\[$bit\]"]
  set loads [lmap iterm [[$first getNet] getITerms] {[$iterm getMTerm] getName}]
  if {[lsearch -exact $loads SCD] < 0 || [scan_driver [$last getNet]] eq "NULL"} {
    error "scan_in\[$bit\] and scan_out\[$bit\] are on no chain"
  }
}
