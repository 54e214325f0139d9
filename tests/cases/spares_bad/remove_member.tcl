read_db $::env(SPARES_BAD_DB)
set block [ord::get_db_block]
set inst [$block findInst $::env(SPARES_BAD_INST)]
if {$inst eq "NULL"} {
  error "no instance $::env(SPARES_BAD_INST)"
}

# dont_touch holds the cell and its tie nets
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
odb::dbInst_destroy $inst
write_db $::env(SPARES_BAD_OUT)
