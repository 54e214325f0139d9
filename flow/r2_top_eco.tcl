# the second eco round, release 1.0's with the channel reset cone held
# setup repair stopped in the second round on a fanout buffer of the cone
# into the four rst_core_n pins (RSZ-0074), so the cone's nets are
# dont_touch while setup is repaired, and free again for hold
proc channel_reset_cone {} {
  set nets {}
  set stack {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm rst_core_n]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
  while {[llength $stack] > 0} {
    set stack [lassign $stack net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
          lappend stack [$input getNet]
        }
      }
    }
  }
  return [dict values $nets]
}
rename repair_timing repair_timing_all
proc repair_timing {args} {
  if {"-setup" ni $args} {
    return [repair_timing_all {*}$args]
  }
  set cone [channel_reset_cone]
  puts "channel reset cone held through setup repair: [llength $cone] nets"
  foreach net $cone {
    $net setDoNotTouch 1
  }
  repair_timing_all {*}$args
  foreach net $cone {
    $net setDoNotTouch 0
  }
}
source flow/eco_top.tcl
