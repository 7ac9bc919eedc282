# Slack of every timed endpoint of the routed block under one SDC at one corner

foreach name {CHECK_LEFS CHECK_LIBS CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_SIDE CHECK_ENDS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff sdc: $name is not set"
  }
}

# Design
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design cse_top
read_spef $::env(CHECK_SPEF)

# Constraints
# The constraints are read as sign-off reads them: its SDC procedures first, the tree marked as
# built, the mode's variables set and the file sourced from the project's root. The hand-off file
# gets none of that, because it must stand alone.
switch $::env(CHECK_SIDE) {
  constraints {
    source $::env(CHECK_SIGNOFF_PROCS)
    set ::clock_tree_built 1
    foreach {name value} $::env(CHECK_VARS) {
      set ::$name $value
      set ::env($name) $value
    }
    cd $::env(CHECK_ROOT)
    uplevel #0 [list source $::env(CHECK_SDC)]
  }
  handoff {
    uplevel #0 [list source $::env(CHECK_SDC)]
  }
  default {
    error "handoff sdc: unknown side '$::env(CHECK_SIDE)'"
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Once the constraints have asked for clock arrivals, a load set after them is timed wrongly until
# the parasitics are read again, so both sides read them again, as sign-off does.
read_spef $::env(CHECK_SPEF)

# Clocks, in ps
foreach clock [all_clocks] {
  puts [format "handoff_sdc: clock %s period %.4f waveform %s" [get_name $clock] \
    [expr {[$clock period] * 1e12}] [lmap edge [$clock waveform] { format %.4f [expr {$edge * 1e12}] }]]
}

# Endpoints, group by group, in ps
set out [open $::env(CHECK_ENDS) w]
foreach side {max min} {
  foreach group [sta::path_group_names] {
    foreach end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 10000000 -endpoint_path_count 1] {
      puts $out [format "%s\t%s\t%s\t%s\t%.4f" $side $group [$end check_role] [get_full_name [$end pin]] \
        [expr {[$end slack] * 1e12}]]
    }
  }
}
close $out
puts "handoff_sdc: done"
