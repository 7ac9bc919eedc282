# Buffers of the bus bands

# Port buffers join no group, and legalization keeps cells that are not in a band's group out of
# the band, so a buffer at a bus pin would be pushed past the macro rows. A data buffer that joins
# only one band's cells and ports is put at the centre of those and joins the band's group. Buffers
# next to such buffers follow on the next pass. The repeaters of the bus hop, between the two
# bands, stay where they are. Clock buffers are left where the tree scripts put them, because the
# repeater halfway down a strip's feed, pulled to its one load, stood beside the strip's top branch
# buffer and only added a stage.
proc band_of_buffer {inst} {
  set out_net [[$inst findITerm Y] getNet]
  set in_net [[$inst findITerm A] getNet]
  if {$out_net eq "NULL" || $in_net eq "NULL" || [$out_net getSigType] eq "CLOCK"} {
    return {}
  }
  set group ""
  set places {}
  foreach iterm [concat [$out_net getITerms] [$in_net getITerms]] {
    set other [$iterm getInst]
    if {$other eq $inst || ($iterm in [$in_net getITerms] && ![$iterm isOutputSignal])} {
      continue
    }
    set other_group [$other getGroup]
    if {$other_group eq "NULL" || ($group ne "" && $other_group ne $group)} {
      return {}
    }
    set group $other_group
    lappend places [$other getLocation]
  }
  if {$group eq ""} {
    return {}
  }
  foreach bterm [concat [$out_net getBTerms] [$in_net getBTerms]] {
    set box [$bterm getBBox]
    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $group $places]
}

proc pull_into_fences {} {
  set block [ord::get_db_block]
  set joined 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set band [band_of_buffer $inst]
      if {![llength $band]} {
        continue
      }
      lassign $band group places
      set sum_x 0
      set sum_y 0
      foreach place $places {
        lassign $place x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $places]
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $group addInst $inst
      incr changed
    }
    incr joined $changed
    if {!$changed} {
      break
    }
  }
  return $joined
}

# Bus outputs
# Each bus output bit leaves its second-stage register through an inverter, because the scan
# flops give only QN, and then through its port buffer. Placement leaves those two cells of the
# end bits tens of microns from both, which costs up to 170 ps at placement. From each bus output
# pin the cells back to the register, through buffers, delay cells and inverters that drive only
# the next one, are put at the register and join its band.
proc pull_bus_outputs {} {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![string match bus_out_* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set chain {}
    set register ""
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        set register $driver
        break
      }
      if {![regexp {^(BUF|HB|INV)} $master] || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
        break
      }
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    if {$register eq "" || [$register getGroup] eq "NULL"} {
      error "bus output [$bterm getName] is not driven from a band register through single buffers"
    }
    foreach cell $chain {
      $cell setLocation {*}[$register getLocation]
      if {[$cell getGroup] eq "NULL"} {
        [$register getGroup] addInst $cell
      }
      incr moved
    }
  }
  return $moved
}

# Repeaters at the band edges
# The placer's repair gives a new buffer its driver's group, and later repairs rebuild the bus hop
# with the same instances, so an inverter made at a stage one register can end up in front of a
# stage two register while still a member of the north band. Legalization then takes it back into
# the north strip, 300 um from its load. A buffer or inverter that joins a band's cells to cells
# outside it is therefore a member of the band exactly while the repair has placed it inside the
# band, and is moved in or out of the group before each legalization.
proc band_holding {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach group [[ord::get_db_block] getGroups] {
    foreach region_box [[$group getRegion] getBoundaries] {
      if {$x >= [$region_box xMin] && $x <= [$region_box xMax] && $y >= [$region_box yMin] && $y <= [$region_box yMax]} {
        return $group
      }
    }
  }
  return ""
}

proc regroup_band_repeaters {} {
  set released 0
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set out_net [[$inst findITerm Y] getNet]
    set in_net [[$inst findITerm A] getNet]
    if {$out_net eq "NULL" || $in_net eq "NULL" || [$out_net getSigType] eq "CLOCK"} {
      continue
    }
    set bands {}
    set outside 0
    foreach iterm [concat [$out_net getITerms] [$in_net getITerms]] {
      set other [$iterm getInst]
      if {$other eq $inst || ([$iterm getNet] eq $in_net && ![$iterm isOutputSignal])} {
        continue
      }
      set group [$other getGroup]
      if {$group eq "NULL"} {
        set outside 1
      } elseif {$group ni $bands} {
        lappend bands $group
      }
    }
    if {![llength $bands] || (!$outside && [llength $bands] == 1)} {
      set own [$inst getGroup]
      if {$own eq "NULL" || $own in $bands} {
        continue
      }
    }

    set target [band_holding $inst]
    if {$target ni $bands} {
      set target ""
    }
    set own [$inst getGroup]
    if {$own ne "NULL" && $own ne $target} {
      $own removeInst $inst
      incr released
    }
    if {$target ne "" && $own ne $target} {
      $target addInst $inst
      incr joined
    }
  }
  return [list $released $joined]
}
