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

# Registers that take an input port's data
# Their leaves aim ahead of their clock's late target, because an input's hold counts from the
# mean clock arrival, and each picosecond that such a register is clocked after the mean costs
# delay on the input path.
# Only short paths need hold cells, so the search stops four cells behind the port.
set input_registers [dict create]
set front {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [regexp {^(ch\d|par_|bus_in_|axi_)} [$bterm getName]]
      && [$bterm getName] ni {axi_aclk axi_aresetn} && [$bterm getNet] ne "NULL"} {
    lappend front [$bterm getNet]
  }
}
for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        dict set input_registers [$inst getName] 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set front [lsort -unique $next]
}
puts "clock balance: [dict size $input_registers] registers within four cells of an input"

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
    if {[string match bank_clock_buffer_* $name]} {
      set port "$port banks"
    } elseif {[llength [lmap sink $sinks {expr {[dict exists $input_registers [file dirname $sink]] ? 1 : [continue]}}]]} {
      set port "$port inputs"
    }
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
# The bank leaves of a clock aim the advance ahead of its register leaves' target.
set targets [dict create]
foreach port [lsort -unique [lsearch -all -inline -index 2 -subindices $leaves *]] {
  set values [lsort -real [lmap leaf $leaves arrival $arrivals {
    expr {[lindex $leaf 2] eq $port ? $arrival : [continue]}
  }]]
  if {[llength $port] == 1} {
    dict set targets $port [lindex $values [expr {int(0.9 * ([llength $values] - 1))}]]
  }
  puts [format "clock balance: %s leaves %.1f to %.1f ps before" $port [lindex $values 0] [lindex $values end]]
}
foreach port [dict keys $targets] {
  if {[lsearch -exact -index 2 $leaves "$port banks"] >= 0} {
    dict set targets "$port banks" [expr {[dict get $targets $port] - $clock_bank_advance}]
  }
  if {[lsearch -exact -index 2 $leaves "$port inputs"] >= 0} {
    dict set targets "$port inputs" [expr {[dict get $targets $port] - $clock_input_advance}]
  }
}
dict for {port target} $targets {
  puts [format "clock balance: %s target %.1f ps" $port $target]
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
