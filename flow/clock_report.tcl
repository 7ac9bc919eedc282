# Structure and latency of the clock trees of a layout, at the slow corner
#
# Reads a DEF (a tree-stage or routed one) and reports, for each clock port: the cells of the
# tree level by level with the arrival at their inputs, the sinks grouped by depth and by the
# number of clock gates ahead of them, the clock gates and their fanout, the latest and earliest
# sinks with the whole path to them, and the mean arrival over a grid of the die. A routed DEF
# is timed with the SPEF given in REPORT_SPEF, any other one with the placement estimate.
#
# Environment: LEF_FILES, LIB_FILES, DEF_FILE, SDC_FILE, PLATFORM_DIR, REPORT_SPEF (optional),
# REPORT_CLOCKS (port names), REPORT_GRID (cells across the die, default 6).

foreach name {LEF_FILES LIB_FILES DEF_FILE SDC_FILE PLATFORM_DIR REPORT_CLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock report: $name is not set"
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
  set parasitics "SPEF $::env(REPORT_SPEF)"
} else {
  set_wire_rc -clock -layer $clock_layer
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set grid [expr {[info exists ::env(REPORT_GRID)] ? $::env(REPORT_GRID) : 6}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scale [expr {[sta::unit_scale time] * 1e12}]
set die [$block getDieArea]
puts "clock report: $::env(DEF_FILE), $parasitics, late rising arrivals in ps"

proc arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    return ""
  }
  return [expr {$value * $::scale}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc stats {values} {
  if {![llength $values]} {
    return "      -        -        -"
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [format "%7.1f  %7.1f  %7.1f" [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

# Tree walk from a port: cells that pass the clock on (buffers, inverters, clock gates) are
# followed; every other clock pin is a sink. Each record is a list of
# {iterm depth gates parent_record}.
proc walk {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock report: no port $port"
  }
  set cells {}
  set sinks {}
  set frontier [list [list [$bterm getNet] 0 0 {}]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net depth gates path
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set mterm [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set out [$inst findITerm Y]
          lappend cells [list $iterm [expr {$depth + 1}] $gates $path]
          if {[$out getNet] ne "NULL"} {
            lappend next [list [$out getNet] [expr {$depth + 1}] $gates [concat $path [list $iterm]]]
          }
        } elseif {[string match ICG* $master] && $mterm eq "CLK"} {
          set out [$inst findITerm GCLK]
          lappend cells [list $iterm [expr {$depth + 1}] [expr {$gates + 1}] $path]
          if {[$out getNet] ne "NULL"} {
            lappend next [list [$out getNet] [expr {$depth + 1}] [expr {$gates + 1}] [concat $path [list $iterm]]]
          }
        } else {
          lappend sinks [list $iterm $depth $gates $path]
        }
      }
    }
    set frontier $next
  }
  return [list $cells $sinks]
}

foreach port $::env(REPORT_CLOCKS) {
  lassign [walk $port] cells sinks
  set bterm [$block findBTerm $port]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  puts ""
  puts [format "clock report: port %s at (%.1f, %.1f), %d tree cells, %d sinks" $port \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [llength $cells] [llength $sinks]]

  # Tree cells level by level
  puts "level  cells  masters                                      input arrival min / mean / max"
  set levels [dict create]
  foreach cell $cells {
    lassign $cell iterm depth
    dict lappend levels $depth $cell
  }
  foreach depth [lsort -integer [dict keys $levels]] {
    set masters [dict create]
    set arrivals {}
    foreach cell [dict get $levels $depth] {
      set iterm [lindex $cell 0]
      dict incr masters [[[$iterm getInst] getMaster] getName]
      set at [arrival [iterm_name $iterm]]
      if {$at ne ""} {
        lappend arrivals $at
      }
    }
    set text {}
    foreach master [lsort [dict keys $masters]] {
      lappend text "[regsub {_ASAP7_75t_.*} $master {}]:[dict get $masters $master]"
    }
    puts [format "%5d  %5d  %-44s %s" $depth [llength [dict get $levels $depth]] [join $text " "] [stats $arrivals]]
  }

  # Sinks by depth and clock gates ahead
  puts "sinks by cells ahead and clock gates ahead: count, arrival min / mean / max"
  set groups [dict create]
  set all {}
  set records {}
  foreach sink $sinks {
    lassign $sink iterm depth gates path
    set at [arrival [iterm_name $iterm]]
    if {$at eq ""} {
      continue
    }
    set macro [[[$iterm getInst] getMaster] isBlock]
    set kind [expr {$macro ? "bank" : "register"}]
    dict lappend groups [list $kind $depth $gates] $at
    lappend all $at
    lappend records [list $at $iterm $path]
  }
  foreach key [lsort -index 1 -integer [lsort -index 2 -integer [dict keys $groups]]] {
    lassign $key kind depth gates
    set values [dict get $groups $key]
    puts [format "  %-8s depth %2d gates %d  %6d  %s" $kind $depth $gates [llength $values] [stats $values]]
  }
  puts [format "  all                     %6d  %s" [llength $all] [stats $all]]

  # Clock gates
  set gates {}
  foreach cell $cells {
    lassign $cell iterm depth
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $cell
    }
  }
  if {[llength $gates]} {
    set fanouts {}
    set arrivals {}
    set depths [dict create]
    set behind [dict create]
    foreach sink $sinks {
      foreach step [lindex $sink 3] {
        dict incr behind $step
      }
    }
    foreach cell $gates {
      lassign $cell iterm depth
      lappend fanouts [expr {[dict exists $behind $iterm] ? [dict get $behind $iterm] : 0}]
      dict incr depths $depth
      set at [arrival [iterm_name $iterm]]
      if {$at ne ""} {
        lappend arrivals $at
      }
    }
    set depth_text {}
    foreach depth [lsort -integer [dict keys $depths]] {
      lappend depth_text "$depth:[dict get $depths $depth]"
    }
    puts [format "clock gates: %d, at levels %s, sinks behind each min / mean / max %s, arrival at CLK %s" \
      [llength $gates] [join $depth_text " "] [stats $fanouts] [stats $arrivals]]
  }

  # Latest and earliest sinks, with their paths
  set records [lsort -real -index 0 $records]
  foreach {label picks} [list latest [lrange $records end-2 end] earliest [lrange $records 0 2]] {
    foreach record $picks {
      lassign $record at iterm path
      lassign [location $iterm] x y
      puts [format "%s sink %s at (%.1f, %.1f): %.1f ps" $label [iterm_name $iterm] $x $y $at]
      foreach step $path {
        lassign [location $step] sx sy
        set step_at [arrival [iterm_name $step]]
        puts [format "    %-60s %-22s (%6.1f, %6.1f) %7.1f" [iterm_name $step] \
          [regsub {_ASAP7_75t_.*} [[[$step getInst] getMaster] getName] {}] $sx $sy $step_at]
      }
    }
  }

  # Mean arrival over a grid of the die, north row first
  set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
  set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
  set cellsum [dict create]
  foreach record $records {
    lassign $record at iterm
    lassign [location $iterm] x y
    set column [expr {min($grid - 1, int($x / $width * $grid))}]
    set row [expr {min($grid - 1, int($y / $height * $grid))}]
    dict lappend cellsum "$row $column" $at
  }
  puts "mean sink arrival over a $grid x $grid grid of the die, north row first (sinks in brackets)"
  for {set row [expr {$grid - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $grid} {incr column} {
      if {[dict exists $cellsum "$row $column"]} {
        set values [dict get $cellsum "$row $column"]
        set sum 0.0
        foreach value $values {
          set sum [expr {$sum + $value}]
        }
        append line [format " %6.1f (%5d)" [expr {$sum / [llength $values]}] [llength $values]]
      } else {
        append line "      -        "
      }
    }
    puts $line
  }
}
puts "clock report: done"
