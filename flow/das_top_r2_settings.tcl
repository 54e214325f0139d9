source flow/das_top_settings.tcl

set threads 4
set backend_threads 4

# scan, then the spare groups and the revision ties on the globally placed cells
set scan_script flow/r2_top_scan.tcl
set spare_coverage_limit 200.0
set spare_coverage_margin 30.0

# clock tree
# leaves of sg13g2_buf_4 and branches of sg13g2_buf_8 without dummy loads.
# the root buffer is also the builder's delay buffer, so sg13g2_buf_8 there
# halves the power of the matching delay.
# release 1.3's tree was sg13g2_buf_16 throughout with 164 dummy loads,
# 13.86 mW on the free clock (run K1)
set clock_root_buffer sg13g2_buf_8
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_buffer_distance 200
set clock_tree_options {-macro_clustering_size 4 -apply_ndr none -dont_use_dummy_load
  -sink_clustering_buffer sg13g2_buf_4 -tree_buf sg13g2_buf_8}
# the sample-rate clock gates of the ncos and the segment timing are
# brought level with the free-running registers as the skid buffer's are,
# because their registers face the channels' sample ports
set balanced_gates {u_skid.u_gate_output.u_cell u_skid.u_gate_spill.u_cell u_segment.u_gate_sample.u_cell}
foreach channel {0 1 2 3} {
  foreach stage {sample coefficient product cosine result} {
    lappend balanced_gates "g_nco\\\[$channel\\\].u_nco.u_gate_$stage.u_cell"
  }
}

# antennas
# repaired to a margin, because the stricter deck credits no driver that
# joins a net above the gate's layer and read four nets of release 1.3 at
# 200.8 to 209.7
set antenna_margin 30

source flow/revision_ties.tcl

# routing
# clk_axi reads about 1.5 ns early with both corners in one session, which
# is not repaired here, so detailed routing starts below it, and the slacks
# of every other path are judged at global route one corner a session
set route_start_slack -2.5
