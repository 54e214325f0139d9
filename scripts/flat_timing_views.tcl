set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_dir $::env(FLAT_VIEW_DIR)
set name $::env(FLAT_VIEW_NAME)

read_db $::env(FLAT_VIEW_DB)
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
source $platform_dir/setRC.tcl

# the platform's wire model is the same at both corners, so one estimate serves both
estimate_parasitics -placement -spef_file $out_dir/$name.spef
write_verilog $out_dir/$name.v
