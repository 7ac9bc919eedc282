# Hand-off views of the routed block for one corner: its Liberty timing model, and the LEF
# abstract in the slow corner's session

set ::clock_tree_built 1
if {[info exists ::env(VIEW_PERIOD_PS)]} {
  set CLK_PERIOD_PS $::env(VIEW_PERIOD_PS)
}
set ::env(IN_ODB) $::env(OUT_DIR)/final.odb
source [file join [file dirname [info script]] read_design.tcl]
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $view_dir

set_propagated_clock [all_clocks]
read_spef $::env(OUT_DIR)/final.spef

# One corner a session, because with several loaded every view takes the slow clock-to-output.
write_timing_model -library_name cse_top_$corner $view_dir/cse_top_$corner.lib
puts "views: wrote $view_dir/cse_top_$corner.lib"

if {$corner eq "slow"} {
  write_abstract_lef $view_dir/cse_top.lef
  puts "views: wrote $view_dir/cse_top.lef"
}
