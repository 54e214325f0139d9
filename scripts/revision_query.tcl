read_db $::env(REVISION_DB)
set block [ord::get_db_block]
set bits 4
set revision_scope u_regs.u_revision.g_bit
# the read data register, named after the net that it drives
set read_register s_axi_rdata
if {[info exists ::env(REVISION_READ)] && $::env(REVISION_READ) ne ""} {
  set read_register $::env(REVISION_READ)
}
# the other-value tie counts as beside its partner within this distance,
# centre to centre as x plus y: a few sites or the next row
set beside_limit 10.0

proc um {dbu} {
  expr {$dbu / double([$::block getDbUnitsPerMicron])}
}
proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc net_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# the cells from a net forward to the pin, through logic only
proc path_to {net target_inst target_pin} {
  set parent [dict create [$net getName] {}]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$inst eq $target_inst && [[$iterm getMTerm] getName] eq $target_pin} {
        set path {}
        set name [$current getName]
        while {$name ne ""} {
          lassign [dict get $parent $name] previous cell
          if {$cell ne ""} {
            set path [linsert $path 0 $cell]
          }
          set name $previous
        }
        return $path
      }
      if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [string match sg13g2_antenna* [$master getName]]} {
        continue
      }
      set next [output_net $inst]
      if {$next eq "NULL" || [dict exists $parent [$next getName]]} {
        continue
      }
      dict set parent [$next getName] [list [$current getName] "[$inst getName] ([$master getName])"]
      lappend queue $next
    }
  }
  return {}
}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# the metal revision that the ties must give, when one is named
set expected ""
if {[info exists ::env(REVISION_VALUE)] && $::env(REVISION_VALUE) ne ""} {
  if {![regexp {^(0x)?([0-9a-fA-F])$} $::env(REVISION_VALUE) -> prefix digit]} {
    puts "FAIL REVISION_VALUE is $::env(REVISION_VALUE), not one hex digit"
    puts "revision query: FAIL, 1 faults"
    exit 1
  }
  scan $digit %x expected
}
for {set k 0} {$k < $bits} {incr k} {
  set ties {}
  foreach {kind master} {high sg13g2_tiehi low sg13g2_tielo} {
    set inst [$block findInst "$revision_scope\\\[$k\\\].u_$kind"]
    if {$inst eq "NULL"} {
      fail "ID\[$k\]: no tie cell $revision_scope\[$k\].u_$kind"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      fail "ID\[$k\]: [$inst getName] is a [[$inst getMaster] getName], not a $master"
    }
    if {![$inst isDoNotTouch]} {
      fail "ID\[$k\]: [$inst getName] is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        fail "ID\[$k\]: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
    dict set ties $kind $inst
  }
  if {[dict size $ties] != 2} {
    continue
  }

  # the tie whose net has loads drives the bit, the other waits beside it
  set driving {}
  dict for {kind inst} $ties {
    set net [output_net $inst]
    if {$net ne "NULL" && [llength [net_loads $net]] > 0} {
      lappend driving $kind
    }
  }
  if {[llength $driving] != 1} {
    fail "ID\[$k\]: [llength $driving] of its two tie cells drive a load"
    continue
  }
  set kind [lindex $driving 0]
  set other [expr {$kind eq "high" ? "low" : "high"}]
  set tie [dict get $ties $kind]
  set spare [dict get $ties $other]
  set net [output_net $tie]
  lassign [centre $tie] x y
  lassign [centre $spare] other_x other_y
  set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]

  set register [$block findInst "$read_register\\\[$k\\\]_reg"]
  if {$register eq "NULL"} {
    fail "ID\[$k\]: no register $read_register\[$k\]_reg"
    continue
  }
  set path [path_to $net $register D]
  puts [format "ID\[%d\] = %d: net %s, driven by %s (%s) at %.2f %.2f" $k [expr {$kind eq "high"}] \
    [$net getName] [$tie getName] [[$tie getMaster] getName] $x $y]
  if {$expected ne "" && ($kind eq "high") != (($expected >> $k) & 1)} {
    fail "ID\[$k\] is [expr {$kind eq "high"}] on [$tie getName], but metal revision $expected needs [expr {($expected >> $k) & 1}]"
  }
  puts [format "  other value: %s (%s) at %.2f %.2f, %.2f um away" [$spare getName] [[$spare getMaster] getName] \
    $other_x $other_y $distance]
  if {[llength $path] == 0} {
    fail "ID\[$k\]: no path of logic from [$net getName] to [$register getName]/D"
    continue
  }
  puts "  path to [$register getName]/D: [join $path { -> }]"
  if {$distance > $beside_limit} {
    fail [format "ID\[%d\]: the other-value tie is %.2f um away, more than %.1f um" $k $distance $beside_limit]
  }
}

if {$failures > 0} {
  puts "revision query: FAIL, $failures faults"
  exit 1
}
if {$expected ne ""} {
  puts "revision query: PASS, metal revision $expected, $bits bits each on a tie cell with the other value beside it"
} else {
  puts "revision query: PASS, $bits bits each on a tie cell with the other value beside it"
}
