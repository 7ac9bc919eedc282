# Clock insertion delay at the register clock pins, one line per clock

foreach name {CHECK_LEFS CHECK_LIBS CHECK_DEF CHECK_SDC CHECK_CLOCKS CHECK_PARASITICS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock tree: $name is not set"
  }
}

# Design
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# A routed database is extracted. A placed one with its tree gets the placement estimate.
switch $::env(CHECK_PARASITICS) {
  extract {
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
    # The timer takes the extracted parasitics only through a SPEF.
    write_spef $::env(CHECK_SPEF)
    read_spef $::env(CHECK_SPEF)
  }
  placement {
    source $::env(CHECK_SET_RC)
    estimate_parasitics -placement
  }
  default {
    error "clock tree: unknown parasitics '$::env(CHECK_PARASITICS)'"
  }
}

# Insertion delay per clock
# Each pin takes its late arrival on the rising clock, so the derates of early and late paths
# do not enter the skew.
set scale [sta::unit_scale time]
set seen [dict create]
foreach clock $::env(CHECK_CLOCKS) {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "clock tree: no clock $clock in the SDC"
  }
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  if {[llength $pins] == 0} {
    error "clock tree: clock $clock reaches no register"
  }

  set delays {}
  set bank_delays {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      error "clock tree: $name is clocked by both [dict get $seen $name] and $clock"
    }
    dict set seen $name $clock
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock tree: $name has no arrival from $clock"
    }
    if {[get_property [$pin instance] is_memory]} {
      lappend bank_delays [expr {$arrival * $scale * 1e12}]
    } else {
      lappend delays [expr {$arrival * $scale * 1e12}]
    }
  }

  set delays [lsort -real $delays]
  set total 0.0
  foreach delay $delays {
    set total [expr {$total + $delay}]
  }
  set mean [expr {$total / [llength $delays]}]
  puts [format "clock_tree: %s pins %d min_ps %.2f max_ps %.2f mean_ps %.2f" $clock [llength $delays] \
    [lindex $delays 0] [lindex $delays end] $mean]

  # Bank clock pins, which the tree clocks ahead of the registers on purpose
  if {[llength $bank_delays]} {
    set bank_delays [lsort -real $bank_delays]
    set total 0.0
    foreach delay $bank_delays {
      set total [expr {$total + $delay}]
    }
    puts [format "clock_tree_banks: %s pins %d min_ps %.2f max_ps %.2f mean_ps %.2f" $clock [llength $bank_delays] \
      [lindex $bank_delays 0] [lindex $bank_delays end] [expr {$total / [llength $bank_delays]}]]
  }
}
puts "clock_tree: done"
