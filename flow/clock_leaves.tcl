# Leaf level of the clock trees
#
# Every register clock pin is driven by a leaf cell that stands among its sinks. The sinks of each
# clock gate are cut into clusters by location, and every cluster gets a copy of the gate at its
# centre, so a gated register sees exactly one gate and no buffer behind it. The free registers of
# each clock get a leaf buffer per cluster instead, and each bank a leaf buffer at its clock pin.
# The tree builder then only has to reach the leaf cells from the clock ports.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set leaf_gate_master [$db findMaster $clock_leaf_gate]
set leaf_buffer_master [$db findMaster $clock_leaf_buffer]
set bank_buffer_master [$db findMaster $clock_bank_buffer]
set span_limit [expr {round($clock_leaf_span * $dbu)}]
set band_reach [expr {round(5.0 * $dbu)}]

# Splits a list of {iterm x y} in two along its longer side, in proportion to the leaf cells that
# each half needs, until every part fits one leaf.
proc leaf_clusters {members} {
  set count [llength $members]
  set xs [lsort -integer [lsearch -all -inline -index 1 -subindices $members *]]
  set ys [lsort -integer [lsearch -all -inline -index 2 -subindices $members *]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$count <= $::clock_leaf_size && $width + $height <= $::span_limit} {
    return [list $members]
  }
  set parts [expr {max(2, ($count + $::clock_leaf_size - 1) / $::clock_leaf_size)}]
  set cut [expr {max(1, round(double($count) * ($parts / 2) / $parts))}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
  return [concat [leaf_clusters [lrange $sorted 0 $cut-1]] [leaf_clusters [lrange $sorted $cut end]]]
}

proc sink_record {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $iterm $x $y]
}

proc centre {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# Group of the band that every member lies in, if any
proc common_group {members} {
  set group ""
  foreach member $members {
    set other [[[lindex $member 0] getInst] getGroup]
    if {$other eq "NULL" || ($group ne "" && $other ne $group)} {
      return ""
    }
    set group $other
  }
  return $group
}

# Places a new leaf cell at the centre of its sinks, in their band if they share one.
proc place_leaf {inst members} {
  $inst setLocation {*}[centre $members]
  $inst setPlacementStatus PLACED
  set group [common_group $members]
  if {$group ne ""} {
    $group addInst $inst
  }
}

proc leaf_net {name members} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

set gates_before 0
set gates_after 0
set leaf_buffers 0
set bank_buffers 0
foreach port {clk axi_aclk} {
  set root [[$block findBTerm $port] getNet]
  set free {}
  set banks {}
  set gates {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      error "clock leaves: $port is driven by [$inst getName] before the tree"
    } elseif {[$master isBlock]} {
      lappend banks $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend free [sink_record $iterm]
    } else {
      error "clock leaves: $port reaches [$inst getName] ([$master getName]) at [[$iterm getMTerm] getName]"
    }
  }

  # Clock gates, copied once per cluster of their sinks
  foreach gate $gates {
    incr gates_before
    set name [$gate getName]
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        error "clock leaves: $name drives [[$iterm getInst] getName], not a register clock pin"
      }
      lappend sinks [sink_record $iterm]
    }
    set index 0
    foreach members [leaf_clusters $sinks] {
      if {$index == 0} {
        $gate swapMaster $leaf_gate_master
        $gate setLocation {*}[centre $members]
        set group [common_group $members]
        if {$group ne "" && [$gate getGroup] ne $group} {
          $group addInst $gate
        }
      } else {
        set leaf [odb::dbInst_create $block $leaf_gate_master "${name}_leaf_$index"]
        place_leaf $leaf $members
        [$leaf findITerm CLK] connect $root
        [$leaf findITerm ENA] connect $enable
        [$leaf findITerm SE] connect $test
        [$leaf findITerm GCLK] connect [leaf_net "[$gated getName]_leaf_$index" $members]
      }
      incr index
      incr gates_after
    }
  }

  # Free registers, one leaf buffer per cluster
  set index 0
  foreach members [leaf_clusters $free] {
    set leaf [odb::dbInst_create $block $leaf_buffer_master "clock_leaf_${port}_$index"]
    place_leaf $leaf $members
    [$leaf findITerm A] connect $root
    [$leaf findITerm Y] connect [leaf_net "clock_leaf_${port}_${index}_y" $members]
    incr index
    incr leaf_buffers
  }

  # Banks, with the buffer at the clock pin
  # The pin sits at the far end of the bank, next to a bus strip. A buffer there joins the strip's
  # group, because legalization keeps other cells out of the strip.
  foreach iterm $banks {
    lassign [$iterm getAvgXY] found x y
    set x [expr {int($x)}]
    set y [expr {int($y)}]
    set leaf [odb::dbInst_create $block $bank_buffer_master "bank_clock_buffer_$bank_buffers"]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    foreach group [$block getGroups] {
      foreach box [[$group getRegion] getBoundaries] {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] - $band_reach && $y <= [$box yMax] + $band_reach} {
          $leaf setLocation $x [expr {max([$box yMin], min($y, [$box yMax] - 1))}]
          $group addInst $leaf
        }
      }
    }
    [$leaf findITerm A] connect $root
    $iterm disconnect
    set net [odb::dbNet_create $block "bank_clock_$bank_buffers"]
    $net setSigType CLOCK
    [$leaf findITerm Y] connect $net
    $iterm connect $net
    incr bank_buffers
  }
}
puts "clock leaves: $gates_before clock gates copied to $gates_after leaf gates, $leaf_buffers leaf buffers, $bank_buffers bank buffers"
