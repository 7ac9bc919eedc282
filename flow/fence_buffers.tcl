# Buffers of the bus bands

# Clock buffers join no group, and the tree builder left the leaf buffers of the bus bands some
# 90 um away in the middle column, which gave 180 ps of clock slew there. A clock buffer whose
# loads all lie in one band is put at their centre and joins that band's group, so that
# legalization keeps it in the band. Buffers in front of such buffers follow on the next pass.
# Data buffers stay where they are, because the repeaters of the bus hop would collapse into the
# south band.
proc pull_into_fences {} {
  set block [ord::get_db_block]
  set joined 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
        continue
      }
      set group ""
      set sum_x 0
      set sum_y 0
      set count 0
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set target [$load getInst]
        set target_group [$target getGroup]
        if {$target_group eq "NULL" || ($group ne "" && $target_group ne $group)} {
          set count 0
          break
        }
        set group $target_group
        lassign [$target getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      if {!$count} {
        continue
      }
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
