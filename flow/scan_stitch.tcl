# Scan chain stitching by clock leaf

# The flops are ordered leaf by leaf, so that neighbours in a chain share the clock leaf that
# drives them and their link needs no hold delay. The leaves follow a snake of horizontal strips
# over the die, and the flops of a leaf a finer snake in the same direction. The order is cut into
# chains of equal length. Inside a chain the clk flops come first and the axi_clk flops after them,
# behind one lockup latch, so a chain changes clock domain at most once.
#
# The snake starts in the lowest strip above the south edge's, runs it backwards and then turns
# down into the south edge's strip, which holds the south bus band. The band's leaves sit behind
# one clock buffer more and are clocked about 30 ps after the mean at the fast corner, while the
# scan inputs' budget counts from a register at the mean. A band flop at the head of chain 0 left
# scan_in[0] with almost no hold. Behind a core flop the band's first link is a register path,
# which hold repair reads well.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {}
}

# Follows a pin back through buffers, inverters and clock gates to the input port that drives it.
proc source_port {iterm} {
  for {set hop 0} {$hop < 32} {incr hop} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    lassign $driver kind item
    if {$kind eq "port"} {
      return $item
    }
    set inst [$item getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return {}
    }
  }
  return {}
}

# Flops by clock leaf, with their clock domains
set leaves [dict create]
set lockup_master [$db findMaster $scan_lockup_master]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set enable_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {![string match "${scan_flop_to}x*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock [source_port [$inst findITerm CLK]]
  if {$clock ni {clk axi_aclk}} {
    error "flop [$inst getName] is clocked from '$clock', not from clk or axi_aclk"
  }
  set first_stage [expr {[source_port [$inst findITerm D]] in {rst_n axi_aresetn}}]
  lassign [$inst getLocation] x y
  dict lappend leaves [[$inst findITerm CLK] getNet] [list $x $y [$inst getName] $clock $first_stage]
}

# Leaf centres by strip
set centres {}
dict for {net members} $leaves {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  lappend centres [list [expr {int($y / ($scan_leaf_strip * $dbu))}] $x $net]
}
set rows [lsort -integer -unique [lsearch -all -inline -index 0 -subindices $centres *]]
set south_row [lindex $rows 0]
set lead_row [lindex $rows 1]

# Leaves along the coarse snake, flops along the fine one
set order {}
foreach centre $centres {
  lassign $centre row x net
  if {$row == $lead_row} {
    set rank [expr {$south_row - 1}]
    set odd [expr {($south_row + 1) % 2}]
  } else {
    set rank $row
    set odd [expr {$row % 2}]
  }
  lappend order [list $rank [expr {$odd ? -$x : $x}] $net $odd]
}
set order [lsort -integer -index 1 $order]
set order [lsort -integer -index 0 $order]
set flops {}
foreach leaf $order {
  lassign $leaf rank along net odd
  set members {}
  foreach member [dict get $leaves $net] {
    lassign $member x y
    set row [expr {int($y / ($scan_flop_strip * $dbu))}]
    set direction [expr {($odd + $row) % 2 ? -1 : 1}]
    lappend members [list [expr {$odd ? -$row : $row}] [expr {$direction * $x}] {*}[lrange $member 2 end]]
  }
  set members [lsort -integer -index 1 $members]
  lappend flops {*}[lsort -integer -index 0 $members]
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "only $count scan flops"
}
puts "scan chains: [llength $order] clock leaves in the scan order"

# Chains of equal length, clk first
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set members [lrange $flops $first $last]
  set core_flops [lsearch -all -inline -index 3 $members clk]
  set axi_flops [lsearch -all -inline -index 3 $members axi_aclk]
  set ordered [concat $core_flops $axi_flops]

  # A synchronizer's first stage must not end a chain.
  set tail [lindex $ordered end]
  if {[lindex $tail 4]} {
    for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
      if {![lindex $ordered $index 4] && [lindex $ordered $index 3] eq [lindex $tail 3]} {
        set swap [lindex $ordered $index]
        lset ordered $index $tail
        lset ordered end $swap
        break
      }
    }
    if {[lindex $ordered end 4]} {
      error "chain $chain can only end on a synchronizer's first stage"
    }
  }
  lappend chains $ordered
}

# Chain heads in the bus bands
set band_heads 0
foreach ordered $chains {
  if {[[$block findInst [lindex $ordered 0 2]] getGroup] ne "NULL"} {
    incr band_heads
  }
}
puts "scan chains: $band_heads chains begin in a bus band"

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Stitching
set chain_file [open $out_dir/scan_chains.txt w]
puts $chain_file "# chain position instance cell clock, names as in the netlist without escapes"
puts $chain_file "# Each scan flop drives the next scan input from QN, so every flop inverts the shifted bit."
puts $chain_file "# A lockup latch passes its bit unchanged. Position 0 is next to scan_in."
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set ordered [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $chain"
  }

  # The scan output was tied low until now.
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIELO* [[$tie getMaster] getName]]} {
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }

  set previous_net [$scan_in getNet]
  set previous_clock ""
  set previous_inst ""
  set position 0
  foreach member $ordered {
    lassign $member row along name clock first_stage
    set inst [$block findInst $name]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous_net
      puts $chain_file "$chain $position scan_lockup_$chain $scan_lockup_master $previous_clock"
      incr position
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    puts $chain_file "$chain $position [string map {\\ {}} $name] [[$inst getMaster] getName] $clock"
    incr position
    set previous_net [output_net $block [$inst findITerm QN] "scan_link_${chain}_$position"]
    set previous_clock $clock
    set previous_inst $inst
  }

  # The chain tail is gated by scan_en, so scan_out stays low in functional mode and is never
  # unknown after reset. A buffer follows the gate, because port buffering leaves out a port that
  # is constant in functional mode. Both stand at the port, since neither may be repaired: the
  # long way from the chain's tail is the link net in front of the gate, which repair buffers.
  set pin_box [$scan_out getBBox]
  set core_box [$block getCoreArea]
  set port_x [expr {max([$core_box xMin], min([$core_box xMax], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  set port_y [expr {max([$core_box yMin], min([$core_box yMax], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  $gate setLocation $port_x $port_y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $enable_net
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation $port_x $port_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $out_net

  # Repair would take the buffer out again, and scan_en is a constant to it in functional mode.
  $gate setDoNotTouch 1
  $buffer setDoNotTouch 1
}
close $chain_file
puts "scan chains: $scan_chains chains over $count flops, [expr {$count / $scan_chains}] to [expr {($count + $scan_chains - 1) / $scan_chains}] each, $lockups lockup latches"
