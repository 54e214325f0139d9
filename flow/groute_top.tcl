source flow/load.tcl

read_partition_timing
load_checkpoint $build_dir/4_place.odb
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# congestion is kept for the reports, and fails the stage below
file delete -force $build_dir/4_groute_congestion.rpt
utl::teeStringBegin
global_route -congestion_iterations 100 -congestion_report_file $build_dir/4_groute_congestion.rpt \
  -allow_congestion -verbose
set messages [utl::teeStringEnd]
write_db $build_dir/4_groute.odb

# usage and overflow by layer, as the router prints them
set report $build_dir/4_groute.rpt
set handle [open $report w]
set table 0
foreach line [split $messages "\n"] {
  if {[string match "Layer*Resource*Demand*Usage*Overflow*" $line]} {
    set table 1
  }
  if {$table} {
    puts $handle $line
  }
  if {$table && [string match "Total*" $line]} {
    set table 0
    set overflow [lindex $line end]
  }
}
if {![info exists overflow]} {
  close $handle
  error "no usage table in the global router's messages"
}

# nets routed past the code memory, through the passages on either side of
# it where Metal1 to Metal4 are open, and those of them with no pin north of
# it, which serve nothing there
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set code_name [$inst getName]
    set code [$inst getBBox]
  }
}
set column_left [[[ord::get_db] findMaster das_channel] getWidth]
set column_right [expr {$column_left + [ord::microns_to_dbu $column_width]}]
set passing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box yMin] <= [$code yMin] && [$box yMax] >= [$code yMax] &&
        (([$box xMax] > $column_left && [$box xMin] < [$code xMin]) || ([$box xMax] > [$code xMax] && [$box xMin] < $column_right))} {
      lappend passing $net
      break
    }
  }
}
set stray {}
foreach net $passing {
  set north 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getBBox] yMin] >= [$code yMax]} {
      set north 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[[$bterm getBBox] yMin] >= [$code yMax]} {
      set north 1
    }
  }
  if {!$north} {
    lappend stray [$net getName]
  }
}
puts $handle ""
puts $handle "nets past $code_name: [llength $passing], with no pin north of it: [llength $stray]"
foreach name $stray {
  puts $handle "  $name"
}

# timing on the global routes at the slow corner
estimate_parasitics -global_routing
puts $handle ""
close $handle
report_checks -path_delay max -scenes slow -format slack_only >> $report
report_tns >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report

if {$overflow != 0} {
  error "global routing left an overflow of $overflow"
}
