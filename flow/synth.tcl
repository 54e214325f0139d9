yosys -import

set level $::env(LEVEL)
set out_dir $::env(BUILD_DIR)
source flow/${level}_settings.tcl

set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# kit cells and memories as black boxes
read_liberty -lib $stdcell_lib
foreach master $sram_masters {
  read_liberty -lib $sram_lib_dir/${master}_slow_1p08V_125C.lib
}

# memories of a hardened partition, known to the parser only
if {[info exists partition_masters]} {
  foreach master $partition_masters {
    read_liberty -lib $sram_lib_dir/${master}_slow_1p08V_125C.lib
  }
}

# rtl
set slang_options {}
if {[info exists blackboxes]} {
  foreach module $blackboxes {
    lappend slang_options --blackboxed-module $module
  }
}
read_slang --threads 1 -D SYNTHESIS --ignore-assertions --top $top {*}$slang_options {*}$::env(RTL_FILES)
hierarchy -check -top $top

# generic synthesis
# booth multipliers and kogge-stone carries, both faster and smaller here
# than the default array and ripple structures
synth -top $top -flatten -booth -extra-map +/choices/kogge-stone.v -noabc
opt_clean -purge

# register names kept for equivalence and scan
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flip-flops
# scan twins come from scan_replace after synthesis
set dont_use {
  -dont_use sg13g2_dfrbp_2
  -dont_use sg13g2_sdf*
  -dont_use sg13g2_lgcp_1
  -dont_use sg13g2_slgcp_1
  -dont_use sg13g2_sighold
  -dont_use sg13g2_dlygate*
  -dont_use sg13g2_antennanp
}
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt

# logic mapping
set constraints_file $out_dir/abc.constr
set handle [open $constraints_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 10.0"
close $handle
# standard-cell mapping against the period, which gave multiplier paths
# about 1.2 ns more slack than the default &nf script
set abc_script "+strash;dch,-f;map,-D,$clock_period_ps;topo;buffer,-p;upsize,-D,$clock_period_ps;dnsize,-D,$clock_period_ps;stime,-p"
abc -script $abc_script -liberty $stdcell_lib {*}$dont_use -constr $constraints_file
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# a hardened partition is instantiated as it was built, so overrides that
# the netlist reader cannot take are dropped from its instances
if {[info exists blackboxes]} {
  foreach module $blackboxes {
    set names {}
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
      lappend names $name
    }
    foreach name [lsort -unique $names] {
      setparam -unset $name t:$module
    }
  }
}

# netlist
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# cell report
tee -q -o $out_dir/1_synth_cells.rpt stat -liberty $stdcell_lib
proc count {pattern} {
  scan [tee -q -s result.string select -count $pattern] %d number
  return $number
}
set total [count t:*]
set buffers [count t:sg13g2_buf_*]
set ties [count t:sg13g2_tie*]
set flops [count t:sg13g2_df*]
set gates [count t:sg13g2_slgcp_1]
set macros [count t:RM_IHPSG13_*]
set partitions 0
if {[info exists blackboxes]} {
  foreach module $blackboxes {
    incr partitions [count t:$module]
  }
}
set logic [expr {$total - $buffers - $ties - $macros - $partitions}]
set summary [open $out_dir/1_synth_cells.rpt a]
puts $summary ""
puts $summary [format "%-40s %8d" "cells" $total]
puts $summary [format "%-40s %8d" "buffers from mapping" $buffers]
puts $summary [format "%-40s %8d" "tie cells" $ties]
puts $summary [format "%-40s %8d" "standard cells without buffers and ties" $logic]
puts $summary [format "%-40s %8d" "flip-flops" $flops]
puts $summary [format "%-40s %8d" "clock gates" $gates]
puts $summary [format "%-40s %8d" "memories" $macros]
puts $summary [format "%-40s %8d" "hardened partitions" $partitions]
puts $summary [format "%-40s %8d  (%.0f%%)" "planned cells" $planned_cells [expr {100.0 * $logic / $planned_cells}]]
close $summary
