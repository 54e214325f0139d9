set build_dir $::env(BUILD_DIR)
read_db $::env(ECO_DB)
set block [ord::get_db_block]

proc read_lines {file} {
  set handle [open $file]
  set lines [lmap line [split [read $handle] "\n"] {expr {$line eq "" ? [continue] : $line}}]
  close $handle
  return $lines
}

# cells of the start, as the revision stage listed them
set start {}
foreach line [read_lines $build_dir/eco_start_cells.txt] {
  dict set start [lindex $line 0] [lrange $line 1 end]
}

# each added cell by the stage that made it, in the order of the patterns
set kinds {
  revision_ties {u_regs.u_revision.*}
  revision_cones {revision_*}
  spares {spare_*}
  repair {*}
}
set added {}
foreach {kind pattern} $kinds {
  dict set added $kind {}
}
set resized {}
set moved {}
set present {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start $name]} {
    set plain [string map {\\ {}} $name]
    foreach {kind pattern} $kinds {
      if {[string match $pattern $plain]} {
        dict lappend added $kind [list $name $master]
        break
      }
    }
    continue
  }
  lassign [dict get $start $name] start_master x y orient
  if {$start_master ne $master} {
    lappend resized [list $name $start_master $master]
  }
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
    lappend moved [list $name $x $y $now_x $now_y]
  }
}
set removed [lmap name [dict keys $start] {expr {[dict exists $present $name] ? [continue] : [list $name [lindex [dict get $start $name] 0]]}}]

# nets rerouted: every new net, and every net of the start whose wires a
# stage destroyed
set start_nets {}
foreach name [read_lines $build_dir/eco_start_nets.txt] {
  dict set start_nets $name 1
}
set rerouted {}
foreach file [lsort [glob $build_dir/eco_rerouted_*.txt]] {
  foreach name [read_lines $file] {
    if {[$block findNet $name] ne "NULL" && [dict exists $start_nets $name]} {
      dict set rerouted $name 1
    }
  }
}
set new_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $start_nets [$net getName]]} {
    incr new_nets
  }
}

set total_added 0
dict for {kind items} $added {
  incr total_added [llength $items]
}
set report [open $build_dir/eco.rpt w]
puts $report "figures of $::env(ECO_DB) against $::env(ECO_START)"
puts $report [format "%-24s %6d" cells_added $total_added]
dict for {kind items} $added {
  puts $report [format "  %-22s %6d" $kind [llength $items]]
}
puts $report [format "%-24s %6d" cells_removed [llength $removed]]
puts $report [format "%-24s %6d" cells_resized [llength $resized]]
puts $report [format "%-24s %6d" cells_moved [llength $moved]]
puts $report [format "%-24s %6d  (%d of the start's nets, %d new)" nets_rerouted \
  [expr {[dict size $rerouted] + $new_nets}] [dict size $rerouted] $new_nets]

puts $report ""
puts $report "timing, ns (worst slack, one mode and corner a session)"
puts $report [format "%-6s %-5s %9s %9s %9s %9s" mode corner setup "" hold ""]
puts $report [format "%-6s %-5s %9s %9s %9s %9s" "" "" before after before after]
foreach mode {func shift} {
  foreach corner {slow fast} {
    set row {}
    foreach when {start_timing timing} {
      set line [lsearch -inline [read_lines $build_dir/eco_${when}_${mode}_$corner.rpt] "timing *"]
      if {$line eq ""} {
        error "eco_${when}_${mode}_$corner.rpt holds no timing line"
      }
      lappend row [lindex $line 4] [lindex $line 6]
    }
    lassign $row setup_before hold_before setup_after hold_after
    puts $report [format "%-6s %-5s %9s %9s %9s %9s" $mode $corner $setup_before $setup_after $hold_before $hold_after]
  }
}

puts $report ""
puts $report "stages"
foreach stage {1_synth eco_cones/eco_cones 2_eco_place 2_spares 3_eco_route 4_eco_setup 4_eco_resize_func 4_eco_resize_shift 4_eco_hold 5_eco_shift 6_final} {
  set seconds [lindex [lindex [read_lines $build_dir/$stage.time] 0] 0]
  set log [join [read_lines $build_dir/$stage.log] "\n"]
  set note ""
  if {[string match "*nothing to repair*" $log]} {
    set note "nothing to repair"
  } elseif {[regexp {repair: [^\n]*} $log note]} {
  } elseif {[regexp {resize: [0-9][^\n]*} $log note]} {
  } elseif {[regexp {spares: [^\n]*} $log note]} {
  } elseif {[regexp {eco: [^\n]*} $log note]} {
  }
  puts $report [format "  %-12s %5d s  %s" [file tail $stage] $seconds $note]
}

foreach {title items} [list removed $removed resized $resized moved $moved] {
  puts $report ""
  puts $report "cells $title"
  foreach item $items {
    puts $report "  $item"
  }
}
dict for {kind items} $added {
  puts $report ""
  puts $report "cells added: $kind"
  foreach item $items {
    puts $report "  $item"
  }
}
close $report
