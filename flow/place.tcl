# Placement of cse, with a first look at timing, routes and supply drop

set ::env(IN_ODB) $::env(OUT_DIR)/1_floorplan.odb
source [file join [file dirname [info script]] read_design.tcl]
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Timing-driven placement at the slow corner
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Clock leaves and scan chains
source $flow_dir/clock_leaves.tcl
source $flow_dir/scan_stitch.tcl
write_db $out_dir/2_global.odb

# Repair and legalization
source $flow_dir/macro_buffers.tcl

# Port buffers
# Every port that switches gets a buffer of its own, as sign-off's electrical check asks. Those of
# the bus pins go into the bus bands with their registers.
source $flow_dir/fence_buffers.tcl
buffer_ports -inputs -outputs -buffer_cell $port_buffer
puts "ports: [pull_into_fences] buffers moved into the bus bands"
puts "ports: [pull_bus_outputs] bus output cells moved to their registers"

# Repair, setup included
# Setup is repaired here already, on the placement's wire estimate, so that the placed design
# shows the timing that the later stages start from.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
lassign [regroup_band_repeaters] released joined
puts "repair: $released repeaters left the bus bands, $joined joined them"
puts "repair: [pull_into_fences] buffers moved into the bus bands"
detailed_placement
puts "clock leaves: [rehome_far_sinks]"
detailed_placement
check_placement -verbose
global_connect
source $flow_dir/supply_check.tcl

# Timing at placement
estimate_parasitics -placement
report_worst_slack -max > $report_dir/place_wns.rpt
report_tns > $report_dir/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
puts "placement: [exec cat $report_dir/place_wns.rpt] [exec cat $report_dir/place_tns.rpt]"
source $flow_dir/area.tcl
lassign [layout_area] cell_area tap_area macro_area
puts [format "placement: cells %.1f um2, taps %.1f um2, utilization %.2f%% with taps" $cell_area $tap_area \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]]

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_verilog $out_dir/3_place.v

# Global route for the congestion map
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/groute_wns.rpt
report_tns > $report_dir/groute_tns.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 > $report_dir/groute_paths.rpt
puts "global route: [exec cat $report_dir/groute_wns.rpt] [exec cat $report_dir/groute_tns.rpt]"

# Static drop, fed at the bumps
source $flow_dir/bumps.tcl
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out_dir/bumps_$net.csv -voltage_file $report_dir/ir_$net.csv
}
