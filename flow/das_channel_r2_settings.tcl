source flow/das_channel_settings.tcl

set threads 4
set backend_threads 4

# scan, then the spare groups on the globally placed cells
set scan_script flow/r2_channel_scan.tcl
set spare_coverage_limit 200.0
set spare_coverage_margin 30.0

# clock tree
set clock_branch_script flow/r2_clock_branches.tcl
# the tree's branching levels fold into their drivers within the fanout
# limit, 400 um and 0.25 pF, and each buffer takes the smallest size whose
# output slew at the slow corner stays within 80 ps at its load, from the
# kit's Liberty
set clock_fanout 8
set clock_fold_reach 400.0
set clock_fold_load 0.25
set clock_wire_capacitance 1.45e-4
set clock_buffer_loads {sg13g2_buf_4 0.033 sg13g2_buf_8 0.076 sg13g2_buf_16 1e9}
set clock_balance_buffer sg13g2_buf_8
set clock_balance_step 0.12
set tree_setup_margin 0.2
set slow_capacitance_scale 1.12

# routing
# antennas repaired to a ratio 30% below the kit's, since the stricter deck
# credits no driver that joins a net above the gate's layer and read a frame
# bank's address input at 204.8 in release 2.0's first channel
set antenna_margin 30
