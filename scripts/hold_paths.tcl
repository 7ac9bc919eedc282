# Hold paths through the hold repair's cells, by class, on a routed layout at one corner
#
# For each endpoint whose worst hold path passes a hold cell, we take the path's slack, the delay
# of the hold cells on it (their arcs alone, not the wires between them) and the skew between
# its capture and launch clocks. Slack minus that delay is what the endpoint would read without
# its hold cells, to first order: the new wire of a removed cell is not counted.

foreach name {HOLD_LEFS HOLD_LIBS HOLD_DEF HOLD_SPEF HOLD_SDC HOLD_CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold paths: $name is not set"
  }
}
if {[info exists ::env(HOLD_PERIOD_PS)]} {
  set CLK_PERIOD_PS $::env(HOLD_PERIOD_PS)
}

# Design
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_def $::env(HOLD_DEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)
set scale [expr {[sta::unit_scale time] * 1e12}]

proc is_hold_cell {pin} {
  return [string match hold* [get_full_name [$pin instance]]]
}

# Class of an endpoint, and of its start when that is a port
proc endpoint_class {pin start} {
  if {[$pin is_top_level_port]} {
    return output
  }
  if {[$start is_top_level_port]} {
    return input
  }
  set cell [$pin instance]
  set master [get_property [get_property $cell liberty_cell] name]
  set port [get_property $pin lib_pin_name]
  if {[string match fakeram* $master]} {
    return "bank pin"
  }
  if {[string match SDF* $master] && $port eq "SI"} {
    return "scan link"
  }
  return other
}

# Worst hold path of every endpoint under the bound
set bound [expr {$::env(HOLD_SLACK_BOUND_PS) / $scale}]
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound]
puts "hold paths: [llength $paths] endpoints under $::env(HOLD_SLACK_BOUND_PS) ps"

# Pass 1 reads the path ends alone. A pin's arrival, asked for in between, makes the timer search
# again and frees the path ends that it returned, which then crash the session.
set records {}
set every {}
foreach path $paths {
  set end_pin [get_property $path endpoint]
  set slack [expr {[get_property $path slack] * $scale}]
  set points [get_property $path points]
  set start_pin [get_property [lindex $points 0] pin]
  lappend every [list [get_full_name $end_pin] [endpoint_class $end_pin $start_pin] $slack]
  set launch [expr {[get_property [lindex $points 0] arrival] * $scale}]
  set cells {}
  set delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [is_hold_cell $pin] && [$pin is_driver]
        && [get_full_name [$previous instance]] eq [get_full_name [$pin instance]]} {
      lappend cells [get_full_name [$pin instance]]
      set delay [expr {$delay + ($arrival - $previous_arrival) * $scale}]
    }
    set previous $pin
    set previous_arrival $arrival
  }
  if {[llength $cells]} {
    lappend records [list [get_full_name $end_pin] [endpoint_class $end_pin $start_pin] $slack $cells $delay $launch]
  }
}
unset paths

# Every end under the bound, with or without hold cells
if {[info exists ::env(HOLD_ALL_CSV)]} {
  set out [open $::env(HOLD_ALL_CSV) w]
  puts $out "endpoint,class,slack_ps"
  foreach item $every {
    puts $out [format "%s,%s,%.1f" {*}$item]
  }
  close $out
}

# Pass 2 reads the capture clock at the clock pin of each end's instance.
set out [open $::env(HOLD_CSV) w]
puts $out "endpoint,class,slack_ps,hold_cells,hold_delay_ps,launch_ps,capture_ps,cells"
foreach record $records {
  lassign $record end_name class slack cells delay launch
  set capture ""
  if {$class ne "output"} {
    set cell [get_full_name [[get_pins $end_name] instance]]
    foreach name {CLK clk} {
      set clock_pin [get_pins -quiet $cell/$name]
      if {[llength $clock_pin]} {
        set capture [format %.1f [expr {[get_property $clock_pin arrival_max_rise] * $scale}]]
      }
    }
  }
  puts $out [format "%s,%s,%.1f,%d,%.1f,%.1f,%s,%s" $end_name $class $slack [llength $cells] $delay $launch $capture \
    [join $cells ";"]]
}
close $out
puts "hold paths: [llength $records] endpoints behind hold cells, written to $::env(HOLD_CSV)"
