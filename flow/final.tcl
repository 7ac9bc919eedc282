# Fill and the final database of cse

set ::clock_tree_built 1
set ::env(IN_ODB) $::env(OUT_DIR)/5_3_hold.odb
source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/timing_summary.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_propagated_clock [all_clocks]

# Fill
# Only plain fillers go in after routing, because decap cells can break spacing to the wires.
filler_placement $fill_masters
global_connect
check_placement -verbose
source $flow_dir/supply_check.tcl

# Timing on extracted wires
# The kit has one set of extraction rules, so both corners read the same parasitics.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach scene {slow fast} {
  read_spef -corner $scene $out_dir/final.spef
}
timing_summary final $report_dir
source $flow_dir/area.tcl
lassign [layout_area] cell_area tap_area macro_area
puts [format "final: cells %.1f um2 without fill, %d instances with fill" $cell_area [llength [[ord::get_db_block] getInsts]]]

write_db $out_dir/final.odb
write_def $out_dir/final.def
# The netlist leaves out the fillers, which have no signal pins.
write_verilog -remove_cells $fill_masters $out_dir/final.v
