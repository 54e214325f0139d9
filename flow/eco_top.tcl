set clock_tree_built 1
source flow/load.tcl
source flow/groups.tcl
set_thread_count $backend_threads

read_partition_timing
# two rounds: the first repairs on the routed top, the second on the first's
# rerouted extraction. in run R4 the first round's repair ended at +0.082 ns
# on estimates for the nets that it touched, and their rerouted extraction
# read -0.005 ns
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
load_checkpoint $build_dir/$eco_in.odb
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -]
# the signoff command reads its slow corner with the nominal extraction's
# capacitance times 1.12 and its fast corner times 0.88, so the ECO reads
# copies scaled by those factors: on the nominal extraction alone, the ECO
# of the second routed top met setup by 0.145 ns, and sign-off read -0.434 ns
# on the merge buffer's read pointer (runs R2 and T2)
set corner_capacitance {slow 1.12 fast 0.88}
proc read_corner_parasitics {spef} {
  dict for {corner factor} $::corner_capacitance {
    set scaled [file rootname $spef]_$corner.spef
    exec python3 flow/scale_spef.py $spef $scaled $factor >@ stdout 2>@ stderr
    read_spef -corner $corner $scaled
  }
}
read_corner_parasitics $build_dir/$eco_in.spef
set eco_hold_margin 0.05
set eco_setup_margin 0.1
# the second round repairs to a smaller margin, below the reset pins' slack
# into the channels after the first (+0.082 ns in run R4): the repair cannot
# rebuild the reset tree's net from the first round's routes, and stopped on
# it with RSZ-0074
if {$eco_in ne "6_route"} {
  set eco_setup_margin 0.05
}
set eco_cap_margin 5
set eco_slew_margin 5

proc worst_slacks {} {
  list [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
}
lassign [worst_slacks] setup hold_fast hold_slow
puts [format "routed: setup %.3f ns (slow), hold %.3f ns (fast), %.3f ns (slow)" $setup $hold_fast $hold_slow]

# repair on the routed top
# the misses left after routing are mended in place: new and resized cells
# are legalized, only the nets whose pins changed or moved lose their wires,
# and the router completes them around the wiring that stays
# repair runs whatever the routed slack, to the margins above
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# no pin swaps, clones or buffer removal, which move loads between nets
# without touching the loads' cells
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
legalize

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental

set route_arguments [list -output_drc $build_dir/${eco_out}_drc.rpt -verbose 1]
detailed_route_with_antennas {*}$route_arguments
set violations [drt::detailed_route_num_drvs]
if {$violations > 0 || [check_antennas] || ![design_is_routed]} {
  write_db $build_dir/${eco_out}_failed.odb
  error "eco routing left $violations violations, [check_antennas] antenna nets"
}

# the database is written before extraction, which drops the router's
# patches: written after it, the first ECO's database lost its minimum-area
# patches on Metal2 to Metal4 (8,123 markers on Metal2 in run T1)
write_db $build_dir/$eco_out.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$eco_out.spef
read_corner_parasitics $build_dir/$eco_out.spef
lassign [worst_slacks] setup hold_fast hold_slow
puts [format "after eco: setup %.3f ns (slow), hold %.3f ns (fast), %.3f ns (slow)" $setup $hold_fast $hold_slow]

# report
set report $build_dir/$eco_out.rpt
report_slacks $report
report_worst_paths $report
