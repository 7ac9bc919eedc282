# Hold slack of every end under a bound, as the layout's own stages read it on a routed database
# with the flow's extraction, both corners loaded

set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow read_design.tcl]
set_propagated_clock [all_clocks]
foreach scene {slow fast} {
  read_spef -corner $scene $::env(HOLD_SPEF)
}
set scale [expr {[sta::unit_scale time] * 1e12}]
set bound [expr {$::env(HOLD_SLACK_BOUND_PS) / $scale}]
set out [open $::env(HOLD_ALL_CSV) w]
puts $out "endpoint,slack_ps"
set paths [find_timing_paths -path_delay min -scene $::env(HOLD_SCENE) -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $bound]
foreach path $paths {
  puts $out [format "%s,%.1f" [get_full_name [get_property $path endpoint]] [expr {[get_property $path slack] * $scale}]]
}
close $out
puts "hold slacks: [llength $paths] ends under $::env(HOLD_SLACK_BOUND_PS) ps at $::env(HOLD_SCENE)"
