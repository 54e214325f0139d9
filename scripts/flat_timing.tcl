set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
set instances {u_ch0 u_ch1 u_ch2 u_ch3}
set groups {code_* sample_* cfg_* lag_* status_* scan_* rst_core_n}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set problems {}

proc stop {message} {
  puts "FAIL $message"
  puts "flat timing $::mode $::corner: FAIL"
  exit 1
}

proc need {variable} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not given"
  }
  if {![file exists $::env($variable)]} {
    stop "$variable: $::env($variable) is missing"
  }
  return $::env($variable)
}

proc first_warning {text} {
  if {[regexp -line {^Warning.*$} $text warning]} {
    return $warning
  }
  return ""
}

set top_netlist [need FLAT_TOP_NETLIST]
set channel_netlist [need FLAT_CHANNEL_NETLIST]
set top_spef [need FLAT_TOP_SPEF]
set channel_spef [need FLAT_CHANNEL_SPEF]
set sdc [need FLAT_SDC]

# timing views of the corner, the kit's fast memories are characterised at -55 C
set liberty(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
foreach master $memories {
  lappend liberty(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend liberty(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
if {![info exists liberty($corner)]} {
  stop "no corner $corner"
}

if {[catch {
  foreach file $liberty($corner) {
    read_liberty $file
  }

  # both levels, the channel netlist under every instance
  read_verilog $channel_netlist
  read_verilog $top_netlist
  link_design das_top
} message]} {
  stop "netlists do not link: $message"
}

foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "das_channel"} {
    lappend problems "$instance is not linked to the das_channel netlist"
  } elseif {[llength [get_cells -quiet $instance/*]] == 0} {
    lappend problems "$instance holds no cells"
  }
}

# parasitics, the channel's under each instance
sta::redirect_string_begin
set status [catch {
  read_spef $top_spef
  foreach instance $instances {
    read_spef -path $instance $channel_spef
  }
} message]
set spef_messages [sta::redirect_string_end]
if {$status} {
  stop "parasitics do not read: $message"
}
if {[set warning [first_warning $spef_messages]] ne ""} {
  lappend problems "parasitics read with warnings, first: $warning"
}

# estimated parasitics come from placement, before any clock tree
set ::clock_tree_built [expr {$parasitics eq "extracted"}]
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set sdc_messages [sta::redirect_string_end]
if {$status} {
  stop "$sdc does not read: $message"
}
if {[set warning [first_warning $sdc_messages]] ne ""} {
  lappend problems "$sdc reads with warnings, first: $warning"
}
if {[llength [all_clocks]] == 0} {
  lappend problems "$sdc defines no clock"
}

proc is_loaded {pin} {
  set iterator [$pin connected_pin_iterator]
  set loaded 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set loaded 1
    }
  }
  $iterator finish
  return $loaded
}

# drivers without parasitics, leaving out nets that drive nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [is_loaded $pin]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  lappend problems "[llength $unannotated] loaded nets without parasitics, driven by [lrange $unannotated 0 4]"
}

# the leaf pins on the far side of a channel pin, whose slack is that of the paths through the pin
proc far_loads {pin instance} {
  set loads {}
  set input [expr {[get_property $pin direction] eq "input"}]
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_load] || !([$other is_leaf] || [$other is_top_level_port])} {
      continue
    }
    set inside [string match $instance/* [get_full_name $other]]
    if {$inside == $input} {
      lappend loads $other
    }
  }
  $iterator finish
  return $loads
}

proc worst {pins property} {
  set result INF
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && ($result eq "INF" || $slack < $result)} {
      set result $slack
    }
  }
  return $result
}

proc show {slack} {
  if {$slack eq "INF"} {
    return "-"
  }
  return [format %.3f $slack]
}

# late clock arrival at the register behind a path's start or end, empty for a port
proc clock_arrival {pin} {
  foreach edge [get_timing_edges -to $pin] {
    set clock_pin [$edge from_pin]
    if {![get_property $clock_pin is_register_clock]} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      set arrival [get_property $clock_pin arrival_max_[$arc from_edge_name]]
      if {[string is double -strict $arrival]} {
        return $arrival
      }
    }
  }
  return ""
}

# skew, capture less launch, over the register-to-register paths through the pins
proc register_skews {pins} {
  set skews {}
  if {[llength $pins] == 0} {
    return $skews
  }
  # the path ends are read before any arrival query, which frees them
  set ends {}
  foreach path_end [find_timing_paths -through $pins -path_delay min_max -group_path_count 100 -endpoint_path_count 1] {
    lappend ends [get_property $path_end startpoint] [get_property $path_end endpoint]
  }
  foreach {start end} $ends {
    set launch [clock_arrival $start]
    set capture [clock_arrival $end]
    if {$launch ne "" && $capture ne ""} {
      lappend skews [expr {$capture - $launch}]
    }
  }
  return $skews
}

proc skew_columns {skews} {
  if {[llength $skews] == 0} {
    return [format "%12s %12s  %s" - - "no register-to-register path"]
  }
  return [format "%12.3f %12.3f" [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
}

puts ""
puts "flat timing, mode $mode, corner $corner"
if {$parasitics eq "extracted"} {
  puts "parasitics extracted from the routed layouts, clocks propagated"
} else {
  puts "parasitics estimated from placement (set_wire_rc, estimate_parasitics -placement), clocks ideal"
  puts "this run stands in for the routed one and signs nothing off"
}
puts "skew is the late clock arrival at the capturing register less that at the launching one"

# each skew search repeats the warning on clocks without a common period, which the worst-path searches below still give
suppress_msg 1010
puts [format "%-8s %-12s %6s %10s %10s %12s %12s" instance group pins setup_ns hold_ns skew_min_ns skew_max_ns]
foreach instance $instances {
  if {[llength [get_cells -quiet $instance]] != 1} {
    continue
  }
  set all_loads {}
  set all_skews {}
  foreach group $groups {
    set loads {}
    set pins [get_pins -quiet $instance/$group]
    foreach pin $pins {
      lappend loads {*}[far_loads $pin $instance]
    }
    if {[llength $pins] == 0} {
      lappend problems "$instance has no pin $group"
    }
    lappend all_loads {*}$loads
    set setup [worst $loads slack_max]
    set hold [worst $loads slack_min]
    set skews [register_skews $pins]
    lappend all_skews {*}$skews
    puts [format "%-8s %-12s %6d %10s %10s %s" $instance [string trimright $group *] [llength $pins] [show $setup] [show $hold] [skew_columns $skews]]
    foreach {slack kind} [list $setup setup $hold hold] {
      if {$slack ne "INF" && $slack < 0} {
        lappend problems "$instance [string trimright $group *] $kind slack [show $slack] ns"
      }
    }
  }
  puts [format "%-8s %-12s %6s %10s %10s %s" $instance overall "" [show [worst $all_loads slack_max]] [show [worst $all_loads slack_min]] [skew_columns $all_skews]]
}

unsuppress_msg 1010

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "%-8s %-12s %6s %10s %10s" design "every path" "" [show $setup] [show $hold]]
foreach {side kind} {max setup min hold} {
  set path_end [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path_end ne ""} {
    puts "worst $kind endpoint [get_full_name [get_property $path_end endpoint]]"
  }
}
foreach {slack kind} [list $setup setup $hold hold] {
  if {$slack < 0} {
    lappend problems "design $kind slack [show $slack] ns"
  }
}

# paths between clk_smp and clk_core, bounded in func and timed as on one
# clock in shift
foreach {launch capture} {clk_smp clk_core clk_core clk_smp} {
  if {[llength [get_clocks -quiet $launch]] == 0 || [llength [get_clocks -quiet $capture]] == 0} {
    continue
  }
  foreach {side kind} {max setup min hold} {
    set path_end [lindex [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
                            -sort_by_slack -group_path_count 1] 0]
    if {$path_end eq ""} {
      puts "$launch to $capture $kind: no timed path"
    } else {
      puts [format "%s to %s %s %s ns at %s" $launch $capture $kind [show [get_property $path_end slack]] \
              [get_full_name [get_property $path_end endpoint]]]
    }
  }
}

# the register nearest the mean clock arrival of an instance, which is the one the channel's own constraints count from
proc reference_register {instance latencies} {
  set times {}
  dict for {pin corners} $latencies {
    if {[string match $instance/* [get_full_name $pin]]} {
      dict set times $pin [lindex [dict values $corners] 0]
    }
  }
  if {[dict size $times] == 0} {
    return ""
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set best ""
  dict for {pin time} [lsort -stride 2 -index 0 $times] {
    if {$best eq "" || abs($time - $mean) < $distance} {
      set best $pin
      set distance [expr {abs($time - $mean)}]
    }
  }
  return $best
}

proc pin_times {pin quantity side} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin ${quantity}_${side}_$edge]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  return $times
}

# required time of the worst path through a pin, from its arrival and slack, for each edge
proc pin_required {pin side} {
  set times {}
  set sign [expr {$side eq "max" ? 1 : -1}]
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    set slack [get_property $pin slack_${side}_$edge]
    if {[string is double -strict $arrival] && [string is double -strict $slack] && abs($slack) < 1e6} {
      lappend times [expr {$arrival + $sign * $slack}]
    }
  }
  return $times
}

proc pick {values side} {
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$values]
}

proc inside_driver {pin instance} {
  set iterator [$pin connected_pin_iterator]
  set found ""
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver] && [$other is_leaf] && [string match $instance/* [get_full_name $other]]} {
      set found $other
    }
  }
  $iterator finish
  return $found
}

# top-side figures at each channel pin, for the port budgets
set latencies {}
if {[info commands ::clock_arrival::latencies] ne ""} {
  set all_latencies [::clock_arrival::latencies $memories]
  if {[dict exists $all_latencies clk_core]} {
    set latencies [dict get $all_latencies clk_core]
  }
}
puts ""
puts "top side of each channel pin, ns, from the clock arrival at the instance's reference register (late for setup, early for hold)"
puts "inputs: setup is the latest arrival at the pin, hold the earliest"
puts "outputs: setup is the earliest required time at the pin, hold the latest hold requirement"
puts "wire is the launching register's output to the pin, or the pin to the capturing register's input, repeaters included"
puts "load is the capacitance that the channel's output buffer drives"
suppress_msg 1010
puts [format "%-8s %-12s %-3s %6s %10s %10s %8s %8s  %s" instance group dir pins setup_ns hold_ns wire_ns load_ff reference]
set scene [sta::cmd_scene]
foreach instance $instances {
  if {[llength [get_cells -quiet $instance]] != 1} {
    continue
  }
  set reference [reference_register $instance $latencies]
  if {$reference eq ""} {
    set late 0.0
    set early 0.0
    set reference_name "ideal clock"
  } else {
    set late [get_property $reference arrival_max_rise]
    set early [get_property $reference arrival_min_rise]
    set reference_name "[get_full_name $reference] [format %.3f/%.3f $early $late]"
  }
  foreach group $groups {
    foreach direction {input output} {
      set pins [get_pins -quiet -filter "direction == $direction" $instance/$group]
      if {[llength $pins] == 0} {
        continue
      }
      set setup {}
      set hold {}
      set wires {}
      set loads {}
      foreach pin $pins {
        # read the worst path through the pin at once, because a later arrival query frees it
        set launch ""
        set capture ""
        foreach path_end [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
          set path [$path_end path]
          set capture [sta::time_sta_ui [$path arrival]]
          set launch [sta::time_sta_ui [[$path start_path] arrival]]
        }
        if {$direction eq "input"} {
          set arrivals {}
          set earliest {}
          foreach load [far_loads $pin $instance] {
            lappend arrivals {*}[pin_times $load arrival max]
            lappend earliest {*}[pin_times $load arrival min]
          }
          set arrival [pick $arrivals max]
          if {$arrival ne ""} {
            lappend setup [expr {$arrival - $late}]
            if {$launch ne ""} {
              lappend wires [expr {$arrival - $launch}]
            }
          }
          if {[set arrival [pick $earliest min]] ne ""} {
            lappend hold [expr {$arrival - $early}]
          }
        } else {
          set driver [inside_driver $pin $instance]
          if {$driver eq ""} {
            continue
          }
          if {[set required [pick [pin_required $driver max] min]] ne ""} {
            lappend setup [expr {$required - $early}]
          }
          if {[set required [pick [pin_required $driver min] max]] ne ""} {
            lappend hold [expr {$required - $late}]
          }
          set arrival [pick [pin_times $driver arrival max] max]
          if {$capture ne "" && $arrival ne ""} {
            lappend wires [expr {$capture - $arrival}]
          }
          if {![catch {[$driver net] capacitance $scene max} capacitance]} {
            lappend loads [expr {$capacitance * 1e15}]
          }
        }
      }
      set setup_side [expr {$direction eq "input" ? "max" : "min"}]
      set hold_side [expr {$direction eq "input" ? "min" : "max"}]
      set columns {}
      foreach {values side} [list $setup $setup_side $hold $hold_side $wires max] {
        set value [pick $values $side]
        lappend columns [expr {$value eq "" ? "-" : [format %.3f $value]}]
      }
      set load [pick $loads max]
      lappend columns [expr {$load eq "" ? "-" : [format %.1f $load]}]
      puts [format "%-8s %-12s %-3s %6d %10s %10s %8s %8s  %s" $instance [string trimright $group *] [string range $direction 0 2] [llength $pins] {*}$columns $reference_name]
    }
  }
}
unsuppress_msg 1010
puts ""

# worst paths for the record
if {$setup < 0 || $hold < 0} {
  report_checks -path_delay min_max -format end -group_path_count 3
}

foreach problem $problems {
  puts "FAIL $problem"
}
puts "flat timing $mode $corner: [expr {[llength $problems] ? "FAIL" : "PASS"}]"
exit [expr {[llength $problems] > 0}]
