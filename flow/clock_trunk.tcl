# Clock trunk and branches above the leaves
#
# Each clock enters at its pin on the south edge, where a root buffer takes it from the port. The
# root drives the trunk up the middle column to the top branch buffer, and from there the branches
# split the leaf cells into equal counts, always across the longer side of their area, a fixed
# number of times. Every leaf is therefore reached through the same number of buffers, each at the
# centre of the buffers or leaves that it drives.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a list of {iterm x y} into a power of two of parts of equal count.
proc split_equal {members parts} {
  if {$parts <= 1 || [llength $members] < 2} {
    return [list $members]
  }
  set xs [lsort -integer [lsearch -all -inline -index 1 -subindices $members *]]
  set ys [lsort -integer [lsearch -all -inline -index 2 -subindices $members *]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [split_equal [lrange $sorted 0 $cut-1] [expr {$parts / 2}]] \
                 [split_equal [lrange $sorted $cut end] [expr {$parts / 2}]]]
}

# Areas without rows: each row of macros with its channels and halos as one box
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set reach [expr {round(($macro_channel + 2 * $macro_halo + 1.0) * $dbu)}]
for {set merged 1} {$merged} {} {
  set merged 0
  set boxes {}
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    set index 0
    foreach other $boxes {
      lassign $other u0 v0 u1 v1
      if {$x0 <= $u1 + $reach && $u0 <= $x1 + $reach && $y0 < $v1 && $v0 < $y1} {
        lset boxes $index [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
        set merged 1
        break
      }
      incr index
    }
    if {$index == [llength $boxes]} {
      lappend boxes $box
    }
  }
  set blocked $boxes
}
set core [$block getCoreArea]

# A buffer in a bus band joins the band's group, because legalization keeps other cells out.
proc join_band {inst x y} {
  foreach group [$::block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        $group addInst $inst
        return
      }
    }
  }
}

proc blocked_at {x y} {
  set core $::core
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 1
  }
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Nearest point to x y, straight out of the blocked box that holds it, where rows are free
proc free_point {x y} {
  if {![blocked_at $x $y]} {
    return [list $x $y]
  }
  set step [expr {round(0.5 * $::dbu)}]
  set best {}
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} {
      continue
    }
    foreach candidate [list [list $x [expr {$y0 - $step}]] [list $x [expr {$y1 + $step}]] \
                            [list [expr {$x0 - $step}] $y] [list [expr {$x1 + $step}] $y]] {
      lassign $candidate cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {![blocked_at $cx $cy] && ($best eq "" || $distance < [lindex $best 2])} {
        set best [list $cx $cy $distance]
      }
    }
  }
  if {$best eq ""} {
    error "clock trunk: no free row near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
  }
  return [lrange $best 0 1]
}

# Puts a new buffer at a point and connects the given input pins to its output.
proc branch_buffer {name master x y loads} {
  lassign [free_point $x $y] x y
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  join_band $inst $x $y
  set net [odb::dbNet_create $::block "${name}_y"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return [list [$inst findITerm A] $x $y]
}

# Builds the branches over a list of {iterm x y} and returns the top buffer's input as a member.
proc branches {name members splits master} {
  if {![llength $splits]} {
    set sum_x 0
    set sum_y 0
    set loads {}
    foreach member $members {
      lassign $member iterm x y
      incr sum_x $x
      incr sum_y $y
      lappend loads $iterm
    }
    set count [llength $members]
    return [branch_buffer $name $master [expr {$sum_x / $count}] [expr {$sum_y / $count}] $loads]
  }
  set children {}
  set index 0
  foreach part [split_equal $members [lindex $splits 0]] {
    lappend children [branches "${name}_$index" $part [lrange $splits 1 end] $master]
    incr index
  }
  return [branches $name $children {} $master]
}

# Regions of leaves
# The bus bands lie north and south of the macro rows, apart from the rest. Each of the two strips
# gets a branch of its own from the top buffer, with as many levels as the branches of the band
# and the middle column. The bank clock buffers are kept apart and hung higher up the tree, so
# that the banks are clocked ahead of the registers that drive their inputs (see the balance).
set trunk_buffer_master [$db findMaster $clock_branch_buffer]
set strip_reach [expr {round(($macro_edge_gap + 6.0) * $dbu)}]
foreach port {clk axi_aclk} {
  set root [[$block findBTerm $port] getNet]
  set regions [dict create north {} south {} core {}]
  set count 0
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      error "clock trunk: $port is already driven by [[$iterm getInst] getName]"
    }
    set member [list $iterm {*}[inst_centre [$iterm getInst]]]
    set y [lindex $member 2]
    set region core
    if {$y > [$core yMax] - $strip_reach} {
      set region north
    } elseif {$y < [$core yMin] + $strip_reach} {
      set region south
    }
    if {![dict exists [set ${port}_clock_splits] $region]} {
      set region core
    }
    dict lappend regions $region $member
    incr count
  }

  # Branches of each region, and the centre buffers above them
  # One centre buffer for every branch would drive about 550 um of wire. Each entry of the centre
  # list names regions and the number of centre buffers that share their top branches.
  set centres {}
  set text {}
  foreach entry $clock_centres {
    lassign $entry set share
    set tops {}
    foreach region $set {
      set members [dict get $regions $region]
      if {![llength $members]} {
        continue
      }
      set splits [dict get [set ${port}_clock_splits] $region]
      set index 0
      foreach part [split_equal $members [lindex $splits 0]] {
        lappend tops [branches "clock_branch_${port}_${region}_$index" $part [lrange $splits 1 end] $trunk_buffer_master]
        incr index
      }
      lappend text "$region [llength $members]"
    }
    set index 0
    foreach part [split_equal $tops $share] {
      if {[llength $part]} {
        lappend centres [lindex [branches "clock_centre_${port}_[join $set _]_$index" $part {} $trunk_buffer_master] 0]
        incr index
      }
    }
  }

  # Bank leaves moved up
  # The bank buffers are split and placed among the register leaves of their region, and then
  # each moves from its branch end to a feed buffer beside the top branch buffer above it, which
  # takes the top's own input, so it stands level with the top and three levels above the register
  # leaves. The banks are then clocked ahead of the registers that drive their inputs, while every
  # branch stands where it would without them. Banks hung off the core's nearest top
  # branch instead made the north strip's latest leaf 20 ps later, and a tree of their own was no
  # earlier at FF, because its long wires do not speed up there. The balance then slows the bank
  # leaves to their own target.
  set feeds [dict create]
  foreach inst [$block getInsts] {
    if {![string match bank_clock_buffer_* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set end ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set end [[$iterm getInst] getName]
      }
    }
    if {![string match clock_branch_${port}_* $end]} {
      continue
    }
    if {![regexp "^(clock_branch_${port}_\\w+?_\\d+)_\\d+_\\d+\$" $end -> top]} {
      error "clock trunk: [$inst getName] hangs off $end, which is no branch end of $port"
    }
    dict lappend feeds $top $input
  }
  set index 0
  dict for {top loads} $feeds {
    set top_inst [$block findInst $top]
    lassign [inst_centre $top_inst] tx ty
    set feed [branch_buffer "clock_bank_feed_${port}_$index" $trunk_buffer_master $tx $ty $loads]
    [lindex $feed 0] connect [[$top_inst findITerm A] getNet]
    incr index
  }
  if {$index} {
    lappend text "banks on $index feeds"
  }

  # Repeaters on long branches
  # A branch wire much longer than the others is slow mostly by its resistance, which the fast
  # corner does not shorten. The strips' tops lie 150 um from the centre, and without a repeater
  # the partial banks were clocked 50 ps after the band's registers at the fast corner.
  foreach inst [$block getInsts] {
    if {![string match clock_centre_${port}_* [$inst getName]]} {
      continue
    }
    lassign [inst_centre $inst] cx cy
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [inst_centre [$iterm getInst]] x y
      if {abs($x - $cx) + abs($y - $cy) > $clock_repeater_span * $dbu} {
        set name "[[$iterm getInst] getName]_repeater"
        set repeater [branch_buffer $name $trunk_buffer_master [expr {($x + $cx) / 2}] [expr {($y + $cy) / 2}] [list $iterm]]
        [lindex $repeater 0] connect [[$inst findITerm Y] getNet]
      }
    }
  }

  # Root at the pin
  set pin_box [[$block findBTerm $port] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[$core yMin] + round(($macro_edge_gap + 1.0) * $dbu)}]
  branch_buffer "clock_root_$port" [$db findMaster $clock_root_buffer] $x $y $centres
  [[$block findInst "clock_root_$port"] findITerm A] connect $root
  puts "clock trunk: $port reaches $count leaves ([join $text {, }])"
}
