# Clock trees of cse, and timing repair behind them at both corners

set ::env(IN_ODB) $::env(OUT_DIR)/3_place.odb
source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/timing_summary.tcl
source $flow_dir/fence_buffers.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Clock wires
# The platform prices clock wires at 51 ohm/um. The tree runs on M5, which has 19.
set_wire_rc -clock -layer $clock_layer

# Bank clock pins
# The banks come off the clock while the tree is built, because the tree builder would give them
# a macro tree of their own, clocked well before the registers. They go back on the register tree
# below.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend banks [list $inst [$pin getNet]]
  $pin disconnect
}

# Trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_sink_slew $clock_sink_slew -max_skew $clock_skew
puts "clock tree: [pull_into_fences] buffers moved into the bus bands"
detailed_placement

# Leaf nets of a tree, behind buffers and an even number of inverters, that clock registers and
# are not behind a clock gate
proc tree_leaves {root} {
  set leaves {}
  set frontier [list [list $root 0]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net inverted
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next [list $out [expr {$inverted ^ [string match INV* $master]}]]
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
          incr sinks
        }
      }
      if {$sinks && !$inverted} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# Mean latency of the rising edge of a clock at a list of pins, at the slow corner
proc mean_arrival {clock pins} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  if {!$count} {
    error "no arrivals of $clock"
  }
  return [expr {$sum / $count}]
}

proc mean_latency {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  return [mean_arrival $clock $pins]
}

# Band next to a point, if any
proc band_at {block x y reach} {
  foreach group [$block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
        return [list $group [expr {max([$box yMin], min($y, [$box yMax] - 1))}]]
      }
    }
  }
  return {}
}

# Banks beside the nearest leaf
# The bank's clock pin sits at the far end of the bank, 100 um and more from the partial banks'
# nearest registers. A buffer at the pin is fed from the leaf's parent net or one above it,
# whichever brings the bank's latency nearest the registers' mean. A buffer beside a bus band
# joins its group, because legalization keeps other cells out of the band.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_latency [mean_latency clk]
set reach [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set taken {}
set bank_index 0
foreach bank $banks {
  lassign $bank inst root
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    if {[$leaf getName] in $taken} {
      continue
    }
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of [$root getName] for [$inst getName]"
  }
  lappend taken [$best getName]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_bank_buffer] "bank_clock_buffer_$bank_index"]
  set band [band_at $block [expr {int($pin_x)}] [expr {int($pin_y)}] $reach]
  if {[llength $band]} {
    lassign $band group band_y
    $buffer setLocation [expr {int($pin_x)}] $band_y
    $group addInst $buffer
  } else {
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  }
  $buffer setPlacementStatus PLACED
  set bank_net [odb::dbNet_create $block "bank_clock_$bank_index"]
  $bank_net setSigType CLOCK
  [$buffer findITerm Y] connect $bank_net
  $pin connect $bank_net
  incr bank_index

  set feed $best
  set chosen ""
  set chosen_gap 0
  for {set level 0} {$level < $bank_clock_levels} {incr level} {
    set driver [net_driver $feed]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set feed [[$driver findITerm A] getNet]
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set gap [expr {abs([mean_arrival clk [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]] - $register_latency)}]
    if {$chosen eq "" || $gap < $chosen_gap} {
      set chosen $feed
      set chosen_gap $gap
    }
  }
  [$buffer findITerm A] connect $chosen
  puts [format "clock tree: %s fed from %s, %.1f ps from the registers' mean of %.1f ps" [$inst getName] \
    [$chosen getName] $chosen_gap $register_latency]
}
puts "clock tree: [llength $taken] banks on the register tree"

# Trees balanced
# axi_clk has 71 registers and a far shorter tree than clk. Buffers are put in front of its root
# until the two mean latencies are within half a buffer, so that paths between the domains see
# no skew of their own.
estimate_parasitics -placement
set core_latency [mean_latency clk]
set axi_port [$block findBTerm axi_aclk]
set axi_net [$axi_port getNet]
set root_location [[[lindex [$axi_net getITerms] 0] getInst] getLocation]
set added 0
set axi_latency [mean_latency axi_clk]
set step 0.0
while {$axi_latency + $step / 2 < $core_latency} {
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] "axi_clock_delay_$added"]
  $delay setLocation {*}$root_location
  $delay setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block "axi_clock_delay_${added}_y"]
  $out_net setSigType CLOCK
  foreach iterm [$axi_net getITerms] {
    $iterm connect $out_net
  }
  [$delay findITerm A] connect $axi_net
  [$delay findITerm Y] connect $out_net
  incr added
  estimate_parasitics -placement
  set previous $axi_latency
  set axi_latency [mean_latency axi_clk]
  set step [expr {$axi_latency - $previous}]
  if {$added > 40} {
    error "axi_clk still [expr {$core_latency - $axi_latency}] ps early after $added buffers"
  }
}
puts [format "clock tree: %d buffers ahead of axi_clk, mean latency %.1f ps against %.1f ps of clk" \
  $added $axi_latency $core_latency]

# Constraints again
# The port budgets follow the tree, so the SDC is read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_summary tree $report_dir
puts [exec cat $report_dir/tree_slow_latency.rpt]

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

# Hold buffers for bank inputs can only find rows far from the pins, in the bands or the middle
# column, and a delay cell there drove up to 127 um of wire at 0.56 ns of slew in sign-off. Slew
# and load are repaired once more with a margin, the few hold misses that the new sizes leave are
# repaired with plain buffers, and slew and load once more.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
puts "repair: [pull_into_fences] buffers moved into the bus bands"
detailed_placement
check_placement -verbose
global_connect
source $flow_dir/supply_check.tcl

estimate_parasitics -placement
timing_summary cts $report_dir
puts [exec cat $report_dir/cts_slow_latency.rpt]
source $flow_dir/area.tcl
lassign [layout_area] cell_area tap_area macro_area
puts [format "clock tree: cells %.1f um2, %d instances" $cell_area [llength [$block getInsts]]]

write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
write_verilog $out_dir/4_cts.v
