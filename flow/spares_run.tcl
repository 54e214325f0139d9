# development runs cap the thread count that a stage script pins
if {[info exists ::env(SPARES_THREADS)] && $::env(SPARES_THREADS) ne ""} {
  rename set_thread_count pinned_set_thread_count
  proc set_thread_count {count} {
    pinned_set_thread_count [expr {min($count, $::env(SPARES_THREADS))}]
  }
}

source $::env(SPARES_SCRIPT)
