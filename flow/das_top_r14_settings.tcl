source flow/das_top_settings.tcl

set threads 4
set backend_threads 4

# scan, then the spare groups and the revision ties on the globally placed cells
set scan_script flow/r2_top_scan.tcl
set spare_coverage_limit 200.0
set spare_coverage_margin 45.0

# spare groups keep their places once placement has legalized them. in run
# H1 the legalizations from the tree on moved 478 spare cells by up to
# 183 um around the new buffers, and coverage fell from 168.9 um at placement
# to 222.5 um. placement's own legalization still moves them, by up to 29 um
if {[info commands detailed_placement] ne "" && [info commands detailed_placement_all] eq ""} {
  rename detailed_placement detailed_placement_all
  proc detailed_placement {args} {
    set held {}
    if {[file tail [info script]] ne "place.tcl"} {
      foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend held $inst
        }
      }
    }
    set status [catch {detailed_placement_all {*}$args} message]
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    if {$status} {
      error $message
    }
  }
}

# antennas
# repaired to a margin, because the stricter deck credits no driver that
# joins a net above the gate's layer and read four nets of release 1.3 at
# 200.8 to 209.7
set antenna_margin 30

source flow/revision_ties.tcl
