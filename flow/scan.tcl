# eight chains whatever the flop count: with -max_length as well the tool
# builds as few chains as that length allows
set_dft_config -max_chains $scan_chains -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config
report_dft_plan -verbose
execute_dft_plan
