set level $::env(LEVEL)
source flow/${level}_settings.tcl
set_thread_count $threads

set view $::env(CHANNEL_VIEW)
set view_file $::env(VIEW_FILE)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $partition_masters {
  read_lef $sram_dir/lef/$master.lef
}

# abstract
if {$view eq "lef"} {
  read_db $::env(CHANNEL_DB)
  write_abstract_lef -bloat_occupied_layers $view_file
  exit
}

# one corner in this session, so the model gets that corner's clock-to-output
lassign [dict get $view_libraries $view] stdcell_corner sram_corner
read_liberty $platform_dir/lib/${stdcell_corner}.lib
foreach master $partition_masters {
  read_liberty $sram_dir/lib/${master}_${sram_corner}.lib
}
read_db $::env(CHANNEL_DB)

# write_timing_model counts the clock port's driving cell into every arc,
# so the channel's constraints are read with the clock left undriven
set handle [open $::env(CHANNEL_SDC)]
set constraints [read $handle]
close $handle
set driver_line {set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]}
if {[string first $driver_line $constraints] < 0} {
  error "$::env(CHANNEL_SDC) has no driving cell line to take the clock out of"
}
set constraints [string map [list $driver_line [string map {all_inputs {all_inputs -no_clocks}} $driver_line]] $constraints]
set view_sdc [file rootname $view_file].sdc
set handle [open $view_sdc w]
puts -nonewline $handle $constraints
close $handle
read_sdc $view_sdc

source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name [file rootname [file tail $view_file]] -cell_name das_channel $view_file

# the placed channel's clock is still one unbuffered net, whose wire delay
# says nothing of the tree to come, so its clock tree arcs are dropped and
# the view stays ideal, as its setup and clock-to-output arcs already are
set handle [open $view_file]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0 && ![regexp {^\s*timing\(\) \{$} $line]} {
    lappend kept $line
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth == 0} {
    if {![regexp {timing_type : (min|max)_clock_tree_path;} [join $group "\n"]]} {
      lappend kept {*}$group
    }
    set group {}
  }
}
set handle [open $view_file w]
puts -nonewline $handle [join $kept "\n"]
close $handle
if {[regexp {clock_tree_path} [join $kept "\n"]]} {
  error "clock tree arcs left in $view_file"
}
