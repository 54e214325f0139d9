# timing of one database in one mode at one corner, as the signoff command
# times it
if {[info exists ::env(ECO_TIMING)]} {
  source flow/eco_overflow_corner.tcl
  set mode $::env(ECO_TIMING)
  set ::env(SDC_FILE) constraints/das_top_$mode.sdc
  load_eco_database $::env(ECO_DB)
  read_corner_parasitics $::env(ECO_SPEF)
  set scene [sta::find_scene $eco_corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
  set out $::env(ECO_TIMING_OUT)
  set handle [open $out w]
  puts $handle "database $::env(ECO_DB), constraints $::env(SDC_FILE), parasitics $::env(ECO_SPEF), corner $eco_corner"
  puts $handle [format "timing %s %s setup %.3f hold %.3f setup_tns %.3f hold_tns %.3f" \
    $mode $eco_corner $setup $hold $setup_tns $hold_tns]
  close $handle
  report_checks -path_delay max -format end -group_path_count 5 >> $out
  report_checks -path_delay min -format end -group_path_count 5 >> $out
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $out
  report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
  exit
}

set clock_tree_built 1
source flow/load.tcl
set_thread_count $backend_threads
read_partition_timing

# figures of the final database against the start
load_checkpoint $::env(ECO_DB)
set start {}
set handle [open $build_dir/eco_start_cells.txt]
foreach line [split [read $handle] "\n"] {
  if {$line ne ""} {
    dict set start [lindex $line 0] [lrange $line 1 end]
  }
}
close $handle
set added {}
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
    lappend added [list $name $master]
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
set removed {}
dict for {name item} $start {
  if {![dict exists $present $name]} {
    lappend removed [list $name [lindex $item 0]]
  }
}
set start_nets {}
set handle [open $build_dir/eco_start_nets.txt]
foreach name [split [read $handle] "\n"] {
  dict set start_nets $name 1
}
close $handle
set rerouted {}
foreach file [lsort [glob $build_dir/eco_rerouted_*.txt]] {
  set handle [open $file]
  foreach name [split [read $handle] "\n"] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
      dict set rerouted $name 1
    }
  }
  close $handle
}

set report [open $build_dir/eco.rpt w]
puts $report "figures of $::env(ECO_DB) against $::env(ECO_START)"
puts $report [format "%-16s %6d" cells_added [llength $added]]
puts $report [format "%-16s %6d" cells_removed [llength $removed]]
puts $report [format "%-16s %6d" cells_resized [llength $resized]]
puts $report [format "%-16s %6d" cells_moved [llength $moved]]
set new_nets 0
dict for {name value} $rerouted {
  if {![dict exists $start_nets $name]} {
    incr new_nets
  }
}
puts $report [format "%-16s %6d  (%d of the start's nets, %d new)" nets_rerouted [dict size $rerouted] \
  [expr {[dict size $rerouted] - $new_nets}] $new_nets]
puts $report ""
puts $report "timing, ns (setup and hold worst slack, slow and fast corner)"
puts $report [format "%-6s %-5s %9s %9s %9s %9s" mode corner "setup" "" "hold" ""]
puts $report [format "%-6s %-5s %9s %9s %9s %9s" "" "" before after before after]
foreach mode {func shift} {
  foreach when {start_timing timing} {
    foreach corner {slow fast} {
      set handle [open $build_dir/eco_${when}_${mode}_$corner.rpt]
      foreach line [split [read $handle] "\n"] {
        if {[lindex $line 0] eq "timing"} {
          dict set timing $when $mode $corner [list [lindex $line 4] [lindex $line 6]]
        }
      }
      close $handle
    }
  }
  foreach corner {slow fast} {
    lassign [dict get $timing start_timing $mode $corner] setup_before hold_before
    lassign [dict get $timing timing $mode $corner] setup_after hold_after
    puts $report [format "%-6s %-5s %9s %9s %9s %9s" $mode $corner $setup_before $setup_after $hold_before $hold_after]
  }
}
puts $report ""
puts $report "routing: every routing stage of the ECO stops on a router violation or an antenna net"
foreach stage {3_eco_route 4_eco_setup 4_eco_hold 5_eco_shift} {
  set handle [open $build_dir/$stage.log]
  set text [read $handle]
  close $handle
  if {[string match "*nothing to repair*" $text]} {
    puts $report "  $stage: not rerouted, nothing to repair"
    continue
  }
  set antenna_rounds [regexp -all {GRT-0012\] Found [1-9][0-9]* antenna violations} $text]
  puts $report "  $stage: clean after [regexp -all {DRT-0198} $text] detailed route passes and $antenna_rounds antenna repairs"
}
puts $report ""
puts $report "run time"
set total 0
foreach stage {1_synth eco_cones/eco_cones 2_eco_place 3_eco_route 4_eco_setup 4_eco_hold 5_eco_shift 6_final} {
  set handle [open $build_dir/$stage.time]
  set seconds [lindex [read $handle] 0]
  close $handle
  incr total $seconds
  puts $report [format "  %-12s %5d s" [file tail $stage] $seconds]
}
puts $report [format "  %-12s %5d s" total $total]
puts $report ""
puts $report "scan chains of the top after the ECO (port bit, clock, flip-flops)"
set handle [open $build_dir/eco_chains.txt]
puts -nonewline $report [read $handle]
close $handle
puts $report ""
puts $report "new flip-flops and their chains"
set handle [open $build_dir/2_eco_place.log]
foreach line [split [read $handle] "\n"] {
  if {[string match "scan: *" $line] || [string match "clock: *" $line]} {
    puts $report "  $line"
  }
}
close $handle
foreach {title items} [list added $added removed $removed resized $resized moved $moved] {
  puts $report ""
  puts $report "cells $title"
  foreach item $items {
    puts $report "  $item"
  }
}
close $report
