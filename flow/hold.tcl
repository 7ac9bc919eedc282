# Hold repair of cse on the routed database, read on the flow's extraction

set ::clock_tree_built 1
set ::env(IN_ODB) $::env(OUT_DIR)/5_2_route.odb
source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/timing_summary.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extracted wires
# The layout tool's timer and sign-off's read the same hold on the same parasitics, outputs aside
# (see the constraints), so the repair here aims at the routed margin alone.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/5_2_route.spef
foreach scene {slow fast} {
  read_spef -corner $scene $out_dir/5_2_route.spef
}
timing_summary hold_start $report_dir

# Start state
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Cells that repair added, resized or moved are legalized alone, the rest locked in place.
proc legalize_changed {start} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  set moved 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne [lindex [dict get $start [$inst getName]] 1]} {
      incr moved
    }
  }
  if {$moved} {
    error "hold: $moved locked cells moved in legalization"
  }
}

# Repair
# A delay cell for a bank input can only find a row outside the bank's channel, and legalization
# takes it there from where repair put it. One such HB1 then drove 80 um of wire up the channel at
# 0.395 ns of slew in sign-off (run signoff_07), so slew and load are repaired after each
# legalization, and the hold that new sizes take away is repaired again, last with plain buffers,
# because a delay cell added in that pass broke the slew limit once more.
global_route -start_incremental
source $flow_dir/clock_routed.tcl

# scan_en, as the shift mode times it
# The functional constraints hold scan_en at 0, so its paths to the scan flops' SE pins, the clock
# gate copies' test enables and the scan_out gates have no hold check here. Sign-off's shift mode
# times them from the clk edge at the registers' mean arrival, with no more delay (run signoff_09:
# an SE pin on the port's own net, clocked 44 ps after that edge, missed by 44 ps at SS). Hold
# checks do not depend on the period, so the case analysis is lifted and scan_en gets the shift
# mode's least input delay for these repairs.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent $hold_buffer_percent
legalize_changed $start
report_checks -path_delay min -from [get_ports scan_en] -format end -endpoint_count 3
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
legalize_changed $start
repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent $hold_buffer_percent
legalize_changed $start
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
legalize_changed $start
set_dont_use $hold_cells
repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent $hold_buffer_percent
legalize_changed $start

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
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
detailed_route -output_drc $report_dir/hold_drc.rpt -droute_time_limit $route_time_limit -verbose 1
global_connect
check_placement -verbose
source $flow_dir/supply_check.tcl
puts [format "hold: %d cells added or resized, %d nets routed again" [llength $changed] [dict size $dirty]]

source $flow_dir/area.tcl
lassign [layout_area] cell_area tap_area macro_area
puts [format "hold: cells %.1f um2, %d instances" $cell_area [llength [$block getInsts]]]
write_db $out_dir/5_3_hold.odb
write_def $out_dir/5_3_hold.def
