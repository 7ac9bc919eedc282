# One timing ECO round on the routed database of cse

set CLK_PERIOD_PS $::env(ECO_PERIOD_PS)
set ::clock_tree_built 1
set ::env(IN_ODB) $::env(ECO_IN_ODB)
source [file join [file dirname [file normalize [info script]]] .. flow read_design.tcl]
source $flow_dir/timing_summary.tcl
source [file join [file dirname [file normalize [info script]]] settings.tcl]
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# SLVT cells for threshold swaps
# The base layout has SLVT cells only in its clock tree, and its stages bar SLVT from repair.
# The round may swap any cell to SLVT.
unset_dont_use [get_lib_cells */*_SL]
set_dont_use [get_lib_cells {*/SDF* */ICG* */DLL* */DFF* */*x1p*_SL */*xp*_SL}]

# Parasitics of the start
foreach scene {slow fast} {
  read_spef -corner $scene $::env(ECO_SPEF)
}
timing_summary eco_start $report_dir

# Frozen cells
# The clock trees, their registers and the bus stages stay as they are. Every cell on a clock
# net, and every cell of the bus bands, is kept from the repair.
set frozen {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend frozen [$inst getName]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [string match u_bus_pipe.* [$inst getName]]} {
    lappend frozen [$inst getName]
  }
}
set frozen [lsort -unique $frozen]
set_dont_touch [get_cells $frozen]
puts "eco: [llength $frozen] cells of the clock trees and bus bands kept"

# Start state
set start {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Repair
remove_fillers
global_route -start_incremental

# Threshold swaps along the late paths
# Each LVT cell on a path under the margin that has an SLVT twin of the same footprint takes the
# twin. Pins and shapes stay, so the swapped cells need no new routes.
set swapped 0
for {set pass 0} {$pass < $eco_swap_passes} {incr pass} {
  set paths [find_timing_paths -path_delay max -scene slow -group_path_count $eco_swap_paths \
    -endpoint_path_count 1 -slack_max $eco_setup_margin]
  if {![llength $paths]} {
    break
  }
  set before $swapped
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [[get_property $point pin] instance]
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]
          || ![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
      }
    }
  }
  puts [format "eco: pass %d, %d paths under %.1f ps, %d cells swapped to SLVT in all, worst %.1f ps" \
    $pass [llength $paths] $eco_setup_margin $swapped [worst_slack -max -scene slow]]
  if {$swapped == $before} {
    break
  }
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1

# Legalization of the changed cells alone
# A cell that only took its SLVT twin keeps its place and its routes.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start $name]} {
    lappend changed $inst
    continue
  }
  set first [lindex [dict get $start $name] 0]
  if {$first ne $master && [regsub {_SL$} $master {_L}] ne $first} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set removed 0
dict for {name item} $start {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Nets of the changed cells are routed again
set dirty {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
filler_placement $fill_masters
global_connect
check_placement -verbose
source $flow_dir/supply_check.tcl

# Touched instances
set instances 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    incr instances
  }
}
set touched [expr {[llength $changed] + $removed + $swapped}]
puts [format "eco: %d cells swapped to SLVT, %d resized or added, %d removed: %.2f%% of %d start instances; %d nets routed again" \
  $swapped [llength $changed] $removed [expr {100.0 * $touched / [dict size $start]}] [dict size $start] [dict size $dirty]]

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach scene {slow fast} {
  read_spef -corner $scene $out_dir/final.spef
}
timing_summary eco $report_dir

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $fill_masters $out_dir/final.v
