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
# A cell that reads a bank can also be pushed out of reach. Each one further than straggler_reach
# from the cells that it drives is moved next to them, and legalization finds it a site there.
set dbu [$block getDbUnitsPerMicron]
set straggler_reach [expr {20.0 * $dbu}]
set stragglers 0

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
      if {$cell eq $bank || [[$cell getMaster] isBlock]} {
        continue
      }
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
      if {abs($x - $target_x) + abs($y - $target_y) > $straggler_reach} {
        $cell setLocation $target_x $target_y
        incr stragglers
      }
    }
  }
}
puts "macro buffers: $stragglers cells on bank outputs moved next to their loads"
