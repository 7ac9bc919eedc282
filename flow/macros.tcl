# Macro rows

# Each side holds its children's banks in two rows of four, flush with the core's side edge:
# partial banks in the north row, offset banks in the south row. Banks face each other in pairs
# across a channel, so the left one of a pair is mirrored (MY) and the right one is unrotated.
proc bank_kind_and_child {name} {
  if {[regexp -nocase {partial} $name]} {
    set kind partial
  } elseif {[regexp -nocase {offset} $name]} {
    set kind offset
  } else {
    return {}
  }
  if {![regexp {(?:child|ingress|downsweep|partial|offset|bank)\D{0,12}?\[?(\d)\]?} $name -> child]} {
    return {}
  }
  return [list $kind $child]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set found [bank_kind_and_child [$inst getName]]
  if {$found eq ""} {
    error "macro [$inst getName] is neither a partial nor an offset bank of a child"
  }
  if {[dict exists $banks $found]} {
    error "two macros for [join $found { of child }]"
  }
  dict set banks $found $inst
}
if {[dict size $banks] != 16} {
  error "expected 16 banks of $macro_master, found [dict size $banks]"
}

set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width [ord::dbu_to_microns [$macro_master_db getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master_db getHeight]]
set north_y [expr {$die_height - $macro_edge_gap - $macro_height}]
set south_y $macro_edge_gap
set pair_width [expr {2 * $macro_width + $macro_channel}]

# West side, child 0 at the west end; east side, child 4 at the east end
# The two pairs of a side stand macro_pair_gap apart, because backs that nearly touch break the M4
# spacing between the banks' obstructions.
set slots {}
foreach child {0 1 2 3} {
  set pair [expr {$child / 2}]
  set x [expr {$core_left + $pair * ($pair_width + $macro_pair_gap) + ($child % 2) * ($macro_width + $macro_channel)}]
  lappend slots $child $x [expr {$child % 2 ? "R0" : "MY"}]
}
foreach child {7 6 5 4} position {0 1 2 3} {
  set pair [expr {$position / 2}]
  set x [expr {$core_right - (2 - $pair) * $pair_width - (1 - $pair) * $macro_pair_gap \
    + ($position % 2) * ($macro_width + $macro_channel)}]
  lappend slots $child $x [expr {$position % 2 ? "R0" : "MY"}]
}

# Each bank's left edge goes onto the site grid. place_macro then moves the bank up to half an M4
# pitch in y, so that its pins lie on M4 tracks, because the router finds no access to pins
# between tracks.
foreach {child x orient} $slots {
  set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
  foreach {kind y} [list partial $north_y offset $south_y] {
    set inst [dict get $banks [list $kind $child]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
  }
}

# Channels carry wires only
foreach {child x orient} $slots {
  if {$orient ne "MY"} {
    continue
  }
  foreach kind {partial offset} {
    set left [[dict get $banks [list $kind $child]] getBBox]
    set right [[dict get $banks [list $kind [expr {$child < 4 ? $child + 1 : $child - 1}]]] getBBox]
    create_blockage -region [list [ord::dbu_to_microns [$left xMax]] [ord::dbu_to_microns [$left yMin]] \
      [ord::dbu_to_microns [$right xMin]] [ord::dbu_to_microns [$right yMax]]]
  }
}
