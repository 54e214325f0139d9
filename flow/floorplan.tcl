source flow/load.tcl
load_checkpoint $build_dir/1_synth.v

# mapping buffers go now, repair puts back what the placed design needs
# remove_buffers strips every buffer when given no name that matches
set mapping_buffers {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_*"] {
  lappend mapping_buffers [get_full_name $cell]
}
if {[llength $mapping_buffers] > 0} {
  remove_buffers {*}$mapping_buffers
}

# tie cells beside their loads, so that no constant net spans the block
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  lassign [split $tie /] cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2.0 $library/$cell/$port
}

# scan flip-flops, swapped before the power grid because scan_replace
# fails on a database that already holds one
scan_replace

# outline, macros and pins of the level
source $floorplan_script
