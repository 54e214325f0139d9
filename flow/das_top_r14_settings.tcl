source flow/das_top_settings.tcl

set threads 4
set backend_threads 4

# scan, then the spare groups and the revision ties on the globally placed cells
set scan_script flow/r2_top_scan.tcl
set spare_coverage_limit 200.0
set spare_coverage_margin 30.0

# antennas
# repaired to a margin, because the stricter deck credits no driver that
# joins a net above the gate's layer and read four nets of release 1.3 at
# 200.8 to 209.7
set antenna_margin 30

source flow/revision_ties.tcl
