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

# Sinks that left their leaf
# Setup repair may move a register towards its logic after the leaves were cut, and one register
# moved 135 um from its leaf gate and took 20 ps of extra insertion. Each register that now lies
# farther from its leaf cell than a leaf's span moves to the nearest leaf of the same gate or clock
# that has room, or gets a copy of its own at its place.
proc leaf_source {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [list gate [[[$inst findITerm CLK] getNet] getName] [[[$inst findITerm ENA] getNet] getName] \
      [[[$inst findITerm SE] getNet] getName]]
  }
  if {[string match clock_leaf_* [$inst getName]]} {
    return [list buffer [[[$inst findITerm A] getNet] getName]]
  }
  return ""
}

proc leaf_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return [[$inst findITerm Y] getNet]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A copy of a gate is named after the gate with _leaf_ and a number, which the equivalence
# check reads to merge the copies back.
proc new_leaf_name {leaf} {
  set base [$leaf getName]
  if {[regexp {^(.*)_leaf_\d+$} $base -> gate]} {
    set base $gate
  } elseif {[regexp {^(clock_leaf_\w+?)_\d+$} $base -> prefix]} {
    set base $prefix
  }
  set tag [expr {[string match clock_leaf_* $base] ? "" : "_leaf"}]
  for {set index 1000} {[$::block findInst "${base}${tag}_$index"] ne "NULL"} {incr index} {}
  return "${base}${tag}_$index"
}

proc rehome_far_sinks {} {
  set leaves [dict create]
  foreach inst [$::block getInsts] {
    set source [leaf_source $inst]
    if {$source ne ""} {
      dict lappend leaves $source $inst
    }
  }
  set moved 0
  set copies 0
  dict for {source insts} $leaves {
    foreach leaf $insts {
      set net [leaf_output $leaf]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set place [[$iterm getInst] getLocation]
        if {[distance $place [$leaf getLocation]] <= $::span_limit} {
          continue
        }
        set best ""
        set best_distance $::span_limit
        foreach other $insts {
          set sinks [llength [[leaf_output $other] getITerms]]
          set far [distance $place [$other getLocation]]
          if {$other ne $leaf && $sinks <= $::clock_leaf_size && $far <= $best_distance} {
            set best $other
            set best_distance $far
          }
        }
        if {$best eq ""} {
          set best [odb::dbInst_create $::block [$leaf getMaster] [new_leaf_name $leaf]]
          $best setLocation {*}$place
          $best setPlacementStatus PLACED
          set group [[$iterm getInst] getGroup]
          if {$group ne "NULL"} {
            $group addInst $best
          }
          foreach pin [expr {[lindex $source 0] eq "gate" ? {CLK ENA SE} : {A}}] {
            [$best findITerm $pin] connect [[$leaf findITerm $pin] getNet]
          }
          set output [odb::dbNet_create $::block "[$best getName]_clock"]
          $output setSigType CLOCK
          [$best findITerm [expr {[lindex $source 0] eq "gate" ? "GCLK" : "Y"}]] connect $output
          incr copies
        }
        $iterm disconnect
        $iterm connect [leaf_output $best]
        incr moved
      }
    }
  }
  return "$moved sinks moved to a nearer leaf, $copies new leaf cells"
}
