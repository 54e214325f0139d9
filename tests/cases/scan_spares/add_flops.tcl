# spare groups of two scan flip-flops, every input on the group's ties, added
# to a copy of a released database in memory and written out as a netlist.
# SCRATCH_CLOCKED_SPARE puts the first spare's clock on a functional clock
# net, and SCRATCH_UNCHAINED adds an ordinary flip-flop that no chain reaches
read_db $::env(SCRATCH_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set low_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]

# clock net of a chained flip-flop
set clock_net NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL"} {
      break
    }
  }
}
if {$clock_net eq "NULL"} {
  error "no clocked sg13g2_sdfrbpq_1 in $::env(SCRATCH_DB)"
}

proc tie_nets {prefix} {
  set low [odb::dbInst_create $::block $::low_master ${prefix}_tielo]
  set high [odb::dbInst_create $::block $::high_master ${prefix}_tiehi]
  set low_net [odb::dbNet_create $::block ${prefix}_low]
  set high_net [odb::dbNet_create $::block ${prefix}_high]
  [$low findITerm L_LO] connect $low_net
  [$high findITerm L_HI] connect $high_net
  return [list $low_net $high_net]
}

proc add_flop {name low_net high_net clock} {
  set inst [odb::dbInst_create $::block $::flop_master $name]
  foreach pin {D SCD SCE} {
    [$inst findITerm $pin] connect $low_net
  }
  [$inst findITerm RESET_B] connect $high_net
  [$inst findITerm CLK] connect $clock
}

set groups $::env(SCRATCH_GROUPS)
for {set group 0} {$group < $groups} {incr group} {
  set prefix spare_g[format %02d $group]
  lassign [tie_nets $prefix] low_net high_net
  foreach index {0 1} {
    set clock $low_net
    if {$group == 0 && $index == 0 && [info exists ::env(SCRATCH_CLOCKED_SPARE)]} {
      set clock $clock_net
    }
    add_flop ${prefix}_sdfrbpq_1_$index $low_net $high_net $clock
  }
}

if {[info exists ::env(SCRATCH_UNCHAINED)]} {
  lassign [tie_nets $::env(SCRATCH_UNCHAINED)] low_net high_net
  add_flop $::env(SCRATCH_UNCHAINED) $low_net $high_net $clock_net
}

puts "added $groups spare groups to [$block getName], functional clock net [$clock_net getName]"
write_verilog $::env(SCRATCH_NETLIST)
