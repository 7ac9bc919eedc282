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
# The platform prices clock wires at 51 ohm/um. The tree is priced on M5, which has 19, the
# slowest of the layers that its upper nets are routed on (M5 to M7).
set_wire_rc -clock -layer $clock_layer

# Trunk and branches above the leaves
# The leaf cells stand among their sinks since placement, so only the trunk and the branches
# down to the leaf cells' inputs are built here.
source $flow_dir/clock_trunk.tcl
puts "clock tree: [pull_into_fences] buffers moved into the bus bands"
detailed_placement
source $flow_dir/clock_balance.tcl
detailed_placement

# Trees balanced
source $flow_dir/clock_offset.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_trees placement

# Constraints again
# The port budgets follow the tree, so the SDC is read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_summary tree $report_dir
puts [exec cat $report_dir/tree_slow_latency.rpt]

# Repair
# Hold waits for the global routes, because the placement's estimate read the trees' long wires
# and the bank inputs too far from extraction to size hold cells by.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
lassign [regroup_band_repeaters] released joined
puts "repair: $released repeaters left the bus bands, $joined joined them"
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
