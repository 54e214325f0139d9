# legalization that keeps a placement group's helpers in its region
# the detailed placer keeps cells outside a group out of the group's region,
# so a buffer that the clock tree or repair adds for the group's members
# would be legalized beyond the code memory, hundreds of microns from its
# loads. a cell whose every load is a member joins the group first, which
# takes in the clock tree below the skid buffer's clock gate and the hold
# buffers ahead of the trc_ registers. the tree builder's dummy loads, which
# drive nothing, follow the cell that drives them: counted as loads, they
# kept the skid buffer's whole gated tree out of its region (run R2's global
# route, where that tree's buffers stood up to 280 um south of it)
proc dummy_load {inst} {
  string match clkload* [$inst getName]
}
# only cells that stand near the region join it: a repeater that repair
# placed along a long wire into the region would otherwise be pulled to its
# load and leave the whole wire on its driver (run T3: beat_data[35]_reg/Q
# drove 318 fF over 700 um to a repeater taken into the skid buffer's region)
set adopt_distance 50.0
proc near_region {inst group} {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    return 1
  }
  lassign [$inst getLocation] x y
  set reach [ord::microns_to_dbu $::adopt_distance]
  foreach box [$region getBoundaries] {
    if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
        && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
      return 1
    }
  }
  return 0
}
proc adopt_into_groups {} {
  set adopted 0
  foreach group [$::block getGroups] {
    set group_name [$group getName]
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst [$::block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
          continue
        }
        set loads 0
        set owned 1
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          set net [$iterm getNet]
          if {[llength [$net getBTerms]] > 0} {
            set owned 0
          }
          foreach load [$net getITerms] {
            if {![$load isInputSignal] || [dummy_load [$load getInst]]} {
              continue
            }
            incr loads
            set load_group [[$load getInst] getGroup]
            if {$load_group eq "NULL" || [$load_group getName] ne $group_name} {
              set owned 0
            }
          }
        }
        if {$owned && $loads > 0 && [near_region $inst $group]} {
          $group addInst $inst
          incr adopted
          set changed 1
        }
      }
    }
    foreach inst [$::block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![dummy_load $inst]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [[$driver getInst] getGroup] ne "NULL"
              && [[[$driver getInst] getGroup] getName] eq $group_name} {
            $group addInst $inst
            incr adopted
            break
          }
        }
        if {[$inst getGroup] ne "NULL"} {
          break
        }
      }
    }
  }
  return $adopted
}

proc legalize {} {
  set adopted [adopt_into_groups]
  if {$adopted > 0} {
    puts "placement groups: $adopted cells joined the group of their loads"
  }
  detailed_placement
}
