# Leaves over the insertion bound on the routed extraction
#
# The balance sizes the leaves on the placement's estimate (flow/clock_balance.tcl). On the routed
# extraction a leaf that it stepped down can come out the latest of its tree, so before hold repair
# each leaf whose latest sink lies above clock_routed_insertion_bound at the slow corner is stepped
# back up its ladder, one size a pass, while a faster size is left. The hold stage then legalizes the
# resized leaves and routes their nets again with the rest of its changes.
set routed_db [ord::get_db]
set routed_scale [expr {[sta::unit_scale time] * 1e12}]

proc routed_leaf_faster {master} {
  foreach ladder $::clock_balance_ladders {
    set at [lsearch -exact $ladder $master]
    if {$at > 0} {
      return [lindex $ladder $at-1]
    }
  }
  return ""
}

# Leaf cells: cells of the ladders whose output drives register clock pins, with those pins
proc routed_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact [join $::clock_balance_ladders] $master] < 0} {
      continue
    }
    set net [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
        set sink [$iterm getInst]
        if {[[$sink getMaster] isBlock] || ![regexp {^(BUF|INV|HB|ICG)} [[$sink getMaster] getName]]} {
          lappend sinks "[$sink getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $inst $sinks]
    }
  }
  return $leaves
}

proc routed_latest {sinks} {
  set latest 0.0
  foreach pin $sinks {
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise] * $::routed_scale)}]
  }
  return $latest
}

set leaves [routed_leaves]
set routed_steps 0
for {set pass 0} {$pass < 3} {incr pass} {
  set late {}
  foreach leaf $leaves {
    lassign $leaf inst sinks
    set latest [routed_latest $sinks]
    if {$latest > $clock_routed_insertion_bound} {
      lappend late [list $inst $latest]
    }
  }
  set stepped 0
  foreach entry $late {
    lassign $entry inst latest
    set from [[$inst getMaster] getName]
    set to [routed_leaf_faster $from]
    if {$to eq ""} {
      puts [format "clock routed: %s (%s) reaches %.1f ps and is at its fastest size" [$inst getName] $from $latest]
      continue
    }
    $inst swapMaster [$routed_db findMaster $to]
    puts [format "clock routed: %s reaches %.1f ps, %s to %s" [$inst getName] $latest $from $to]
    incr stepped
  }
  incr routed_steps $stepped
  if {!$stepped} {
    break
  }
}
set latest 0.0
foreach leaf $leaves {
  set latest [expr {max($latest, [routed_latest [lindex $leaf 1]])}]
}
puts [format "clock routed: %d size steps on %d leaves, latest register clock pin %.1f ps at the slow corner" \
  $routed_steps [llength $leaves] $latest]
