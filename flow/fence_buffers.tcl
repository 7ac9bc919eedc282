# Buffers of the bus bands

# Buffers join no group, and legalization keeps cells that are not in a band's group out of the
# band. The tree builder left the leaf buffers of the bus bands some 90 um away in the middle
# column, which gave 180 ps of clock slew there, and a buffer at a bus pin would be pushed past
# the macro rows. A clock buffer whose loads all lie in one band, or a data buffer that joins only
# that band's cells and ports, is put at the centre of those and joins the band's group. Buffers
# next to such buffers follow on the next pass. The repeaters of the bus hop, between the two
# bands, stay where they are.
proc band_of_buffer {inst} {
  set out_net [[$inst findITerm Y] getNet]
  set in_net [[$inst findITerm A] getNet]
  if {$out_net eq "NULL" || $in_net eq "NULL"} {
    return {}
  }
  set clock [expr {[$out_net getSigType] eq "CLOCK"}]
  if {$clock && [llength [$out_net getBTerms]]} {
    return {}
  }
  set group ""
  set places {}
  set iterms [$out_net getITerms]
  if {!$clock} {
    lappend iterms {*}[$in_net getITerms]
  }
  foreach iterm $iterms {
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
  if {!$clock} {
    foreach bterm [concat [$out_net getBTerms] [$in_net getBTerms]] {
      set box [$bterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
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
