proc insert_scan_chains {args} {
  set_dft_config {*}$args -clock_mixing no_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "scan_in\[{}\]" \
    -scan_out_name_pattern "scan_out\[{}\]"
  report_dft_config
  report_dft_plan -verbose
  execute_dft_plan
}

if {[info exists scan_script]} {
  source $scan_script
} else {
  # eight chains whatever the flop count: with -max_length as well the tool
  # builds as few chains as that length allows
  insert_scan_chains -max_chains $scan_chains
}
