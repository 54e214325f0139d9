source flow/level.tcl
set_thread_count $backend_threads
set view $::env(VIEW)

# abstract
if {$view eq "lef"} {
  read_db $build_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
  exit
}

# timing views, one corner a session, since with several corners loaded
# every view takes the slow clock-to-output
# the kit's fast memories are characterised at -55 C
set corner_libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libraries $view] cell_corner memory_corner
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$memory_corner.lib
}
if {[info exists partition_views]} {
  read_liberty ${partition_views}_$view.lib
}
read_db $build_dir/6_final.odb

# constraints for the views
# write_timing_model folds the clock port's driving cell into every arc, so
# the clock port is left undriven. Case analysis is dropped too, so that the
# scan ports keep their arcs for the shift mode of the level above.
set handle [open $::env(SDC_FILE)]
set constraints [read $handle]
close $handle
set drivers [regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints]
set cases [regsub -all -line {^set_case_analysis .*$} $constraints {} constraints]
if {$drivers != 1 || $cases == 0} {
  error "$::env(SDC_FILE): no driving cell on all inputs, or no case analysis, to take out for the views"
}
set view_sdc $build_dir/7_views_$view.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $constraints
close $handle
set clock_tree_built 1
read_sdc $view_sdc

# parasitics of this corner, the kit's nominal rules with the capacitance
# scaled as the sign-off corners take it
set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $view]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
write_spef $build_dir/7_views_$view.spef
read_spef $build_dir/7_views_$view.spef

write_timing_model -library_name ${top}_$view -cell_name $top $build_dir/${top}_$view.lib
