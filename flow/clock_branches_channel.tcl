# memory branch
# a buffer in each strip drives its memories straight from the clock port,
# so the memories see the edge ahead of the registers
set north_clock_pins {}
set south_clock_pins {}
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
foreach iterm $memory_clock_pins {
  $iterm connect $clock_net
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  lassign [$iterm getAvgXY] found x y
  if {$y > $core_middle} {
    lappend north_clock_pins $pin
  } else {
    lappend south_clock_pins $pin
  }
}
proc pin_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $pins]
  return [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
}
lassign [pin_centre $north_clock_pins] north_x north_y
lassign [pin_centre $south_clock_pins] south_x south_y
set middle_x [expr {($north_x + $south_x) / 2}]
set middle_y [expr {($north_y + $south_y) / 2}]
set memory_pins [concat $north_clock_pins $south_clock_pins]
set first_buffer [insert_buffer -buffer_cell $memory_clock_buffer -net [get_nets [$clock_net getName]] \
  -load_pins $memory_pins -location [list $middle_x $middle_y] \
  -buffer_name clkbuf_memory -net_name clk_memory]
# insert_buffer appends a number to the names that it is given
set memory_net [get_nets -of_objects [get_pins -of_objects $first_buffer -filter "direction == output"]]
insert_buffer -buffer_cell $memory_clock_buffer -net $memory_net -load_pins $north_clock_pins \
  -location [list $north_x [expr {$north_y - $macro_halo - $row_height}]] \
  -buffer_name clkbuf_memory_north -net_name clk_memory_north
insert_buffer -buffer_cell $memory_clock_buffer -net $memory_net -load_pins $south_clock_pins \
  -location [list $south_x [expr {$south_y + $macro_halo + $row_height}]] \
  -buffer_name clkbuf_memory_south -net_name clk_memory_south
detailed_placement

read_constraints_after_tree

# lead of the memory clock at the slow corner
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}

# each delay stage ahead of the branch costs about a tenth of a nanosecond
set stage 0
while 1 {
  estimate_parasitics -placement
  set register_arrival [mean_late_arrival $register_pins]
  set memory_arrival [mean_late_arrival $memory_pins]
  set lead [expr {$register_arrival - $memory_arrival}]
  puts [format "memory clock: registers %.3f ns, memories %.3f ns, lead %.3f ns after %d delay stages" \
    $register_arrival $memory_arrival $lead $stage]
  if {$lead < $memory_clock_lead + 0.05 || $stage >= 8} {
    break
  }
  incr stage
  set first_buffer [insert_buffer -buffer_cell $memory_clock_buffer -net [get_nets [$clock_net getName]] \
    -load_pins [get_pins -of_objects $first_buffer -filter "direction == input"] \
    -location [list $middle_x $middle_y] -buffer_name clkbuf_memory_delay -net_name clk_memory_delay]
  detailed_placement
}
if {$lead < $memory_clock_lead - 0.15} {
  error [format "memory clock leads the registers by %.3f ns, short of %.3f ns" $lead $memory_clock_lead]
}
set clock_branch_summary [format "memory clock lead %.3f ns at the slow corner" $lead]
