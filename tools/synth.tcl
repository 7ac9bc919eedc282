# Synthesis of cse_top with gatesyn; run by tools/tools.mk as: gatesyn tools/synth.tcl OUT_DIR SOURCES..

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The slow corner, LVT only. SLVT is kept for timing repair, which holds it to 28% of the cells.
# The macro comes last because the first file sets the time unit.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SYNTH_MACRO_LIB)

# DFFHQx4 has no scan twin, so flops must map to DFFHQN cells, which the scan swap replaces with SDFH.
# Scan flops come only from the scan swap after the floorplan.
set_dont_use {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Registers
# Sign-off pairs registers by name with the RTL, so none may be joined, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Logic is optimised over module borders, and the cells are only grouped by module so that the
# flat netlist carries each cell's unit in its name.
set_keep_hierarchy -all -across

read_rtl -top cse_top {*}$sources
link_design cse_top

# Instantiated clock gates stay as written, even where one is always enabled.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/cse_top.v

report_results
report_design_area
report_cell_usage -flat
report_checks -path_count 5
