# Macro pin buffers

# Placement buffers a bank's outputs where it finds room, which is often far from the channel
# because the channels hold no rows. Those buffers are taken out here, and repair puts back what
# slew and load need once the loads sit where timing wants them.
set block [ord::get_db_block]
set buffers {}
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $macro_master} {
    continue
  }
  foreach iterm [$bank getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$cell ne $bank && [string match BUF* [[$cell getMaster] getName]]} {
        lappend buffers [$cell getName]
      }
    }
  }
}

# remove_buffers with no names would strip every buffer in the design.
if {[llength $buffers]} {
  remove_buffers {*}[lsort -unique $buffers]
}
puts "macro buffers: [llength [lsort -unique $buffers]] taken off bank outputs"

# Stragglers on bank outputs
# A cell that reads a bank can also be pushed out of reach, and so can repair's buffers in front of
# it. Readers are gathered through buffers and inverters, and from the last one back each reader
# further than 20 um from the cells that it drives is moved next to them. Legalization then finds
# it a site there.
proc gather_bank_readers {block macro_master} {
  set reach [expr {20.0 * [$block getDbUnitsPerMicron]}]
  set readers {}
  foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $macro_master} {
      continue
    }
    set nets {}
    foreach iterm [$bank getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {[$load isOutputSignal] || [[$cell getMaster] isBlock]} {
            continue
          }
          lappend readers $cell
          if {[regexp {^(BUF|INV)} [[$cell getMaster] getName]] && [set out [[$cell findITerm Y] getNet]] ne "NULL"} {
            lappend next $out
          }
        }
      }
      set nets $next
    }
  }

  set moved 0
  foreach cell [lreverse $readers] {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      foreach far [[$out getNet] getITerms] {
        if {$far ne $out && ![[[$far getInst] getMaster] isBlock]} {
          lassign [[$far getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {!$count} {
      continue
    }
    set target_x [expr {$sum_x / $count}]
    set target_y [expr {$sum_y / $count}]
    lassign [$cell getLocation] x y
    if {abs($x - $target_x) + abs($y - $target_y) > $reach} {
      $cell setLocation $target_x $target_y
      incr moved
    }
  }
  return $moved
}

puts "macro buffers: [gather_bank_readers $block $macro_master] cells on bank outputs moved next to their loads"
