source flow/level.tcl
read_db $::env(METAL_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the cone comparison must name exactly the points that the release maps
set planned [lsort $::env(METAL_POINTS)]
set found {}
set handle [open $::env(METAL_CONES)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s+changed (\S+)} $line -> point]} {
    lappend found $point
  }
}
close $handle
if {[lsort $found] ne $planned} {
  error "the cone comparison names [lsort $found], the release maps $planned"
}

# names as the netlist writes them, with escaped brackets
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $b 1] - [lindex $a 1])}
}

# the registers whose next state gains the AND with the request
set and_flops {}
foreach point $::env(METAL_AND_POINTS) {
  lappend and_flops [find_inst [lindex [split $point /] 0]]
}

# the request as the code server reads it: behind the hold buffers on the
# register's output, whose own wire climbs to Metal5 and stays as it is
set request_pin [split $::env(METAL_REQUEST) /]
set request_net [[[find_inst [lindex $request_pin 0]] findITerm [lindex $request_pin 1]] getNet]
set followed 1
while {$followed} {
  set followed 0
  foreach iterm [$request_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      set request_net [[$inst findITerm X] getNet]
      set followed 1
      break
    }
  }
}
puts "request joined at [$request_net getName]"

# the complete group south of u_code nearest both registers, with its
# nand2 and inv cells paired to the registers by distance
set code_box {}
foreach inst [$block getInsts] {
  if {[string match u_code.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set code_box [$inst getBBox]
  }
}
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g\d+)_(nand2|inv)_1_\d+$} [$inst getName] -> group kind]} {
    dict lappend groups $group [list $kind $inst]
  }
}
set best {}
foreach group [dict keys $groups] {
  set members [dict get $groups $group]
  set nands [lmap member $members {if {[lindex $member 0] ne "nand2"} continue; lindex $member 1}]
  set invs [lmap member $members {if {[lindex $member 0] ne "inv"} continue; lindex $member 1}]
  if {[llength $nands] < [llength $and_flops] || [llength $invs] < [llength $and_flops]} {
    continue
  }
  if {[lindex [inst_center [lindex $nands 0]] 1] > [$code_box yMin]} {
    continue
  }
  set cost 0
  foreach flop $and_flops {
    foreach cell [concat $nands $invs] {
      set cost [expr {$cost + [distance [inst_center $flop] [inst_center $cell]]}]
    }
  }
  if {$best eq "" || $cost < [lindex $best 0]} {
    set best [list $cost $group $nands $invs]
  }
}
lassign $best cost group nands invs
puts "group $group"

# the spare inputs leave their tie nets, which are rerouted
set changed_nets [list $request_net]
proc take_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::changed_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::changed_nets $net
}

set used {}
set report {}
foreach flop $and_flops point $::env(METAL_AND_POINTS) {
  # nearest free pair to this register
  set nand [lindex [lsort -command [list apply {{flop a b} {
    expr {[distance [inst_center $flop] [inst_center $a]] - [distance [inst_center $flop] [inst_center $b]]}
  }} $flop] $nands] 0]
  set inv [lindex [lsort -command [list apply {{flop a b} {
    expr {[distance [inst_center $flop] [inst_center $a]] - [distance [inst_center $flop] [inst_center $b]]}
  }} $flop] $invs] 0]
  set nands [lsearch -all -inline -not -exact $nands $nand]
  set invs [lsearch -all -inline -not -exact $invs $inv]
  foreach cell [list $nand $inv] {
    $cell setDoNotTouch 0
    lappend used $cell
  }

  set d_pin [$flop findITerm [lindex [split $point /] 1]]
  set old_d [$d_pin getNet]
  set base [string map {. _ / _} [$flop getName]]
  set inverted [odb::dbNet_create $block metal_${base}_n]
  set next [odb::dbNet_create $block metal_${base}_d]

  $d_pin disconnect
  take_pin [$nand findITerm A] $old_d
  take_pin [$nand findITerm B] $request_net
  take_pin [$nand findITerm Y] $inverted
  take_pin [$inv findITerm A] $inverted
  take_pin [$inv findITerm Y] $next
  $d_pin connect $next
  lappend report [format "%s: %s (%s) and %s (%s), %.1f and %.1f um from the register" $point \
    [$nand getName] [[$nand getMaster] getName] [$inv getName] [[$inv getMaster] getName] \
    [expr {double([distance [inst_center $flop] [inst_center $nand]]) / $dbu}] \
    [expr {double([distance [inst_center $flop] [inst_center $inv]]) / $dbu}]]
}

# the revision bit's read-data input moves to the tie cell beside it
set low_net [[[find_inst $::env(METAL_TIE_FROM)] findITerm L_LO] getNet]
set high_net [[[find_inst $::env(METAL_TIE_TO)] findITerm L_HI] getNet]
foreach iterm [$low_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend report [format "%s/%s: from %s to %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$low_net getName] [$high_net getName]]
    take_pin $iterm $high_net
  }
}
lappend changed_nets $low_net

# the used cells are held again once joined
foreach cell $used {
  $cell setDoNotTouch 1
}

# only the changed nets lose their wires
set names {}
foreach net [lsort -unique $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
}
set handle [open $::env(METAL_NETS) w]
puts $handle [join [lsort $names] \n]
close $handle
set handle [open $::env(METAL_REPORT) w]
puts $handle "group $group, request joined at [$request_net getName]"
puts $handle [join $report \n]
puts $handle "changed nets: [llength $names]"
close $handle

write_db $build_dir/2_metal_edit.odb
write_def $build_dir/2_metal_edit.def
