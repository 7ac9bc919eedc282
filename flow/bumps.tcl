# Bump points of the supply

# The chip above feeds each rail at bumps on a bump_pitch grid, the ground grid offset by half a
# pitch in x and y. Every bump must land on an M9 strap of its own net, and each strap of that net
# under the bump's pad gets points along it.
set block [ord::get_db_block]
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}

proc strap_under {boxes x y} {
  foreach box $boxes {
    lassign $box x1 x2 y1 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return [expr {($x1 + $x2) / 2.0}]
    }
  }
  return {}
}

# The first power strap past half a pitch from the die's left edge starts the grid.
set first_x {}
foreach box [lsort -real -index 0 [dict get $straps VDD]] {
  set centre [expr {([lindex $box 0] + [lindex $box 1]) / 2.0}]
  if {$centre >= $bump_pitch / 2 - $grid_top_pitch / 2} {
    set first_x $centre
    break
  }
}
if {$first_x eq ""} {
  error "no M9 power strap for the bumps"
}
set first_y [expr {$bump_pitch / 2}]
set half [expr {$bump_pitch / 2}]
set pad_half [expr {$bump_pad / 2}]

set supply_volts [expr {[info exists ::env(SUPPLY_VOLTS)] ? $::env(SUPPLY_VOLTS) : 0.63}]
set toml [open $out_dir/power_sources.toml w]
puts $toml "# Bump points on the M9 straps, $bump_pitch um pitch for each rail, in um"
foreach net_name {VDD VSS} shift [list 0.0 $half] {
  set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  set csv [open $out_dir/bumps_$net_name.csv w]
  set points {}
  set bumps 0
  for {set x [expr {$first_x + $shift}]} {$x <= $die_width - $pad_half} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$first_y + $shift}]} {$y <= $die_height - $pad_half} {set y [expr {$y + $bump_pitch}]} {
      if {[strap_under [dict get $straps $net_name] $x $y] eq ""} {
        error "bump of $net_name at $x $y lands on no strap"
      }
      puts $csv [format "%.3f,%.3f,%.1f,%.3f" $x $y $bump_pad $volts]
      foreach box [dict get $straps $net_name] {
        lassign $box x1 x2 y1 y2
        set centre [expr {($x1 + $x2) / 2.0}]
        if {abs($centre - $x) > $pad_half || $y < $y1 || $y > $y2} {
          continue
        }
        foreach dy {-6 -3 0 3 6} {
          lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $dy}]]
        }
      }
      incr bumps
    }
  }
  close $csv
  puts $toml "sources.$net_name = \[[join $points {, }]\]"
  puts "bumps: $bumps for $net_name from x [format %.3f [expr {$first_x + $shift}]] y [format %.3f [expr {$first_y + $shift}]]"
}
close $toml

# Each bank is taken at the specification's 5 mW.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.005
  }
}
