# Balance of the leaves
#
# Each leaf cell is stepped down in size, one size at a time, while the mean late arrival at its
# sinks lies more than the tolerance ahead of its clock's target, and back up while it lies more
# than the tolerance behind. The early leaves then catch up with the late ones without any cell
# being added, and smaller leaves also load the branches less.
set block [ord::get_db_block]
set db [ord::get_db]
set scale [expr {[sta::unit_scale time] * 1e12}]

proc leaf_ladder {master} {
  foreach ladder $::clock_balance_ladders {
    set at [lsearch -exact $ladder $master]
    if {$at >= 0} {
      return [lrange $ladder $at+1 end]
    }
  }
  return {}
}

proc leaf_ladder_up {master} {
  foreach ladder $::clock_balance_ladders {
    set at [lsearch -exact $ladder $master]
    if {$at > 0} {
      return [lreverse [lrange $ladder 0 $at-1]]
    }
  }
  return {}
}

# Clock port behind an input pin, through the tree's buffers
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
}

# Leaf cells of clk: the cells whose output drives register or bank clock pins
set leaves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[lsearch -exact [join $clock_balance_ladders] $master] < 0} {
    continue
  }
  set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] in {CLK clk})} {
      set sink_inst [$iterm getInst]
      if {[[$sink_inst getMaster] isBlock] || ![regexp {^(BUF|INV|HB|ICG)} [[$sink_inst getMaster] getName]]} {
        lappend sinks "[$sink_inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
  set port [clock_port $input]
  if {[llength $sinks] && $port ne ""} {
    lappend leaves [list $inst $sinks $port]
  }
}

proc leaf_arrival {sinks} {
  set sum 0.0
  foreach pin $sinks {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $sinks] * $::scale}]
}

# Targets
# The target of a clock is the arrival that nine leaves in ten reach before any step, so a few far
# leaves do not drag the rest after them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc leaf_arrivals {leaves} {
  set arrivals {}
  foreach leaf $leaves {
    lappend arrivals [leaf_arrival [lindex $leaf 1]]
  }
  return $arrivals
}
set arrivals [leaf_arrivals $leaves]
set targets [dict create]
foreach port [lsort -unique [lsearch -all -inline -index 2 -subindices $leaves *]] {
  set values [lsort -real [lmap leaf $leaves arrival $arrivals {
    expr {[lindex $leaf 2] eq $port ? $arrival : [continue]}
  }]]
  dict set targets $port [lindex $values [expr {int(0.9 * ([llength $values] - 1))}]]
  puts [format "clock balance: %s leaves %.1f to %.1f ps before, target %.1f ps" $port [lindex $values 0] \
    [lindex $values end] [dict get $targets $port]]
}

set steps 0
for {set pass 0} {$pass < $clock_balance_passes} {incr pass} {
  set changed 0
  foreach leaf $leaves arrival $arrivals {
    lassign $leaf inst sinks port
    set target [dict get $targets $port]
    set master [[$inst getMaster] getName]
    if {$arrival < $target - $clock_balance_tolerance} {
      set next [lindex [leaf_ladder $master] 0]
    } elseif {$arrival > $target + $clock_balance_tolerance} {
      set next [lindex [leaf_ladder_up $master] 0]
    } else {
      continue
    }
    if {$next ne ""} {
      $inst swapMaster [$db findMaster $next]
      incr changed
    }
  }
  incr steps $changed
  estimate_parasitics -placement
  set arrivals [leaf_arrivals $leaves]
  set sorted [lsort -real $arrivals]
  puts [format "clock balance: pass %d, %d steps, leaves %.1f to %.1f ps" $pass $changed [lindex $sorted 0] [lindex $sorted end]]
  if {!$changed} {
    break
  }
}
puts "clock balance: $steps size steps on [llength $leaves] leaves"
