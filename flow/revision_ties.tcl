# revision ties
# the floorplan stage puts a fresh tie cell beside every constant load, which
# would take out das_revision's named ties of both values, so they are
# dont_touch through it. dont_touch keeps global_connect off a cell, so it is
# lifted again for the power grid and set for good after global placement
set revision_tie_pattern {u_regs.u_revision.g_bit*.u_*}
proc revision_ties {} {
  set ties {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::revision_tie_pattern [$inst getName]]} {
      lappend ties $inst
    }
  }
  if {[llength $ties] != 8} {
    error "[llength $ties] revision tie cells, not 8"
  }
  return $ties
}
if {[info commands repair_tie_fanout] ne "" && [info commands repair_tie_fanout_all] eq ""} {
  rename repair_tie_fanout repair_tie_fanout_all
  proc repair_tie_fanout {args} {
    set ties [revision_ties]
    foreach inst $ties {
      $inst setDoNotTouch 1
    }
    repair_tie_fanout_all {*}$args
    foreach inst $ties {
      $inst setDoNotTouch 0
    }
  }
}
