# Global and detailed routing of cse, with repair on the global routes

# The port budgets count from the tree's mean arrival, as after the clock tree stage.
set ::clock_tree_built 1
set ::env(IN_ODB) $::env(OUT_DIR)/4_cts.odb
source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/timing_summary.tcl
source $flow_dir/fence_buffers.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_propagated_clock [all_clocks]

# Global route
# Without -allow_congestion the router stops on overflow, so a congested run never reaches
# detailed routing.
# The clock nets above the leaves run on M5 to M7, whose wires have a third to a half of the
# resistance of M2 and M3.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer-$signal_layer_max
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# The port budgets name the register nearest the mean clock arrival, which is found again on the
# routes' wires. Read on the first session's estimate, before any wires, it can be tens of ps off.
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
timing_summary groute_first $report_dir

# Trees balanced again on the routes' wires
global_route -start_incremental
source $flow_dir/clock_offset.tcl
balance_trees global_routing

# Repair on the global routes
# Hold waits for the routed database (flow/hold.tcl). A hold pass here, a slew pass after it and a
# second hold pass with plain buffers had put hold cells on top of hold cells, and left the inputs
# 32 ps over their need in the median.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# scan_en is a constant in functional mode, so repair would leave its buffer tree alone, and one of
# its inverters drove 0.35 ns of slew in sign-off's shift mode. The case is lifted for this repair.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
lassign [regroup_band_repeaters] released joined
puts "repair: $released repeaters left the bus bands, $joined joined them"
puts "repair: [pull_into_fences] buffers moved into the bus bands"
detailed_placement
check_placement -verbose
global_route -end_incremental

global_connect
source $flow_dir/supply_check.tcl
estimate_parasitics -global_routing
timing_summary groute $report_dir
source $flow_dir/area.tcl
lassign [layout_area] cell_area tap_area macro_area
puts [format "global route: cells %.1f um2, %d instances" $cell_area [llength [[ord::get_db_block] getInsts]]]
write_db $out_dir/5_1_grt.odb
write_def $out_dir/5_1_grt.def

# Gate to detailed routing
set setup_slack [worst_slack -max -scene slow]
if {$setup_slack < $route_gate_slack} {
  error [format "global route: setup slack %.1f ps at the slow corner is under %.1f ps, so detailed routing is not started" \
    $setup_slack $route_gate_slack]
}

# Detailed route
# The time limit ends a route that does not converge, with its violations left for the report.
detailed_route -output_drc $report_dir/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
write_db $out_dir/5_2_route.odb
write_def $out_dir/5_2_route.def
