set clock_tree_built 1
source flow/load.tcl
set_thread_count $backend_threads
read_partition_timing
load_checkpoint $build_dir/$::env(FINISH_IN).odb

# fill
filler_placement $fill_cells
check_placement -verbose
global_connect

# final database, DEF and netlist
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# gds, with the partitions' own layout merged in
# the technology file names its LEFs relative to the DEF, or the stream
# loses its vias with only a warning
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend lefs $sram_dir/lef/$master.lef
  lappend gds_files $sram_dir/gds/$master.gds
}
if {[info exists partition_lefs]} {
  foreach lef $partition_lefs {
    lappend lefs [file normalize $lef]
  }
  lappend gds_files {*}$::env(PARTITION_GDS)
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/sg13g2.lyt --output $build_dir/6_final.lyt \
  --lef-files {*}$lefs --reference-dir $build_dir --map-files $platform_dir/sg13g2.map
# the technology file would also read every LEF beside the DEF, the
# level's own abstracts among them
set handle [open $build_dir/6_final.lyt]
set technology [read $handle]
close $handle
if {![regsub {<read-lef-with-def>true</read-lef-with-def>} $technology {<read-lef-with-def>false</read-lef-with-def>} technology]} {
  error "$build_dir/6_final.lyt: no read-lef-with-def setting to turn off"
}
set handle [open $build_dir/6_final.lyt w]
puts -nonewline $handle $technology
close $handle

# the memories' views hold empty placeholder cells
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=$top -rd in_def=$build_dir/6_final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$build_dir/6_final.gds \
  -rd tech_file=$build_dir/6_final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# vias in the stream, and pin shapes on drawn metal as the decks read it
set stream_check {
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[2])
vias = sum(1 for inst in top.each_inst() if inst.cell.name.startswith("VIA"))
copied = 0
for metal in (8, 10, 30, 50, 67, 126, 134):
    pins = kdb.Region(top.shapes(layout.layer(metal, 2)))
    drawn = kdb.Region(top.shapes(layout.layer(metal, 0)))
    missing = pins - drawn
    top.shapes(layout.layer(metal, 0)).insert(missing)
    copied += missing.count()
print(f"stream: {vias} vias, {copied} pin shapes copied to drawn metal")
if copied:
    layout.write(sys.argv[1])
sys.exit(0 if vias > 0 else 1)
}
exec $::env(PYTHON_EXE) -c $stream_check $build_dir/6_final.gds $top >@ stdout 2>@ stderr

# parasitics for hand-off, from the final database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

# reports
set report $build_dir/6_final.rpt
report_slacks $report
report_clock_skew -scenes slow >> $report
report_worst_paths $report
report_design_area >> $report

# layout picture
save_image -width $final_image_width $build_dir/6_final.png
