# Stand-alone SDC of one mode at one corner, written by the timer from the mode's constraints

set constraints [file normalize $::env(HANDOFF_CONSTRAINTS)]
set handoff $::env(HANDOFF_SDC)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# Routed netlist and parasitics
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design cse_top
read_spef $::env(HANDOFF_SPEF)

# Calls that carry a reason
# Each exception and derate is recorded with the objects it names and the line of the constraints
# that set it, so that the comment above that line can go above the line that write_sdc makes of it.
namespace eval ::handoff {
  variable calls {}
  variable commands {set_case_analysis set_false_path set_multicycle_path set_max_delay set_min_delay
    set_disable_timing set_clock_groups set_clock_sense set_sense set_logic_zero set_logic_one set_logic_dc
    set_timing_derate}
}

proc ::handoff::names {arguments} {
  set names {}
  foreach word $arguments {
    if {[catch {llength $word}]} {
      lappend names $word
      continue
    }
    foreach item $word {
      if {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
        lappend names [expr {$type eq "Clock" ? [get_name $item] : [get_full_name $item]}]
      } elseif {![string match -* $item] && ![string is double -strict $item]} {
        lappend names $item
      }
    }
  }
  return [lsort -unique $names]
}

proc ::handoff::record {command arguments} {
  variable calls
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::constraints} {
      lappend calls [dict create command $command line [dict get $frame line] names [names $arguments] used 0]
      return
    }
  }
  error "handoff sdc: $command was called outside $::constraints"
}

# The timer finds the line of an SDC command by reading each caller's command as a list, so the
# wrapper's commands must read as lists (no {*}).
foreach command $::handoff::commands {
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [string map [list @ $command] {
    ::handoff::record @ $args
    uplevel 1 [linsert $args 0 ::handoff::real_@]
  }]
}

# Constraints as sign-off reads them
# Without flow/settings.tcl the layout's correction of the bus outputs' hold
# (BUS_OUTPUT_HOLD_CREDIT_PS) keeps its sign-off value 0. The port budgets then name the register
# nearest the mean clock arrival at this corner.
set ::clock_tree_built 1
if {[info exists ::env(VIEW_PERIOD_PS)]} {
  set ::CLK_PERIOD_PS $::env(VIEW_PERIOD_PS)
}
uplevel #0 [list source $constraints]
if {[info exists ::BUS_OUTPUT_HOLD_CREDIT_PS] && $::BUS_OUTPUT_HOLD_CREDIT_PS != 0} {
  error "handoff sdc: BUS_OUTPUT_HOLD_CREDIT_PS is $::BUS_OUTPUT_HOLD_CREDIT_PS, and sign-off reads the constraints with it at 0"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

set written $handoff.written
write_sdc -no_timestamp -digits 4 $written

# Reason blocks: the comment lines right above the run of commands that holds the line
set source_file [open $constraints]
set source_lines [split [read $source_file] \n]
close $source_file

proc ::handoff::reason {line} {
  set at [expr {$line - 2}]
  while {$at >= 0 && [string trim [lindex $::source_lines $at]] ne "" && ![string match #* [string trim [lindex $::source_lines $at]]]} {
    incr at -1
  }
  set block {}
  while {$at >= 0 && [string match #* [string trim [lindex $::source_lines $at]]]} {
    set block [linsert $block 0 [string trim [lindex $::source_lines $at]]]
    incr at -1
  }
  if {![llength $block]} {
    error "handoff sdc: [file tail $::constraints] line $line has no comment above it"
  }
  return [join $block \n]
}

# Commands of the written file, each with its continued lines
set file [open $written]
set commands {}
set text ""
foreach line [split [string trimright [read $file] \n] \n] {
  append text $line
  if {[string index $line end] eq "\\"} {
    append text \n
    continue
  }
  lappend commands $text
  set text ""
}
close $file
file delete $written

# Hand-off file
set clock_list [join [lmap clock [all_clocks] {
  format "%s %g ps" [get_name $clock] [sta::time_sta_ui [$clock period]]
}] ", "]
set origin $::env(HANDOFF_CONSTRAINTS)
set lines [list \
  "# Mahogany-CSE hand-off constraints, mode $mode at the $corner corner ($clock_list)" \
  "# Written by the timer from $origin on the routed layout. Times in ps, loads in fF." \
  "# The port delays name the register nearest the mean clock arrival at this corner, so each corner" \
  "# has a file of its own. Every exception has the reason from $origin above it." \
  "set_units -time ps -capacitance fF"]

set last_reasons {}
foreach command $commands {
  set name [lindex [split [string trimleft $command]] 0]

  # Clocks with their waveforms
  if {$name eq "create_clock" && ![string match "* -waveform *" $command]} {
    if {![regexp { -name (\S+) } $command -> clock_name]} {
      error "handoff sdc: cannot read the clock of '$command'"
    }
    set edges [lmap edge [[get_clocks $clock_name] waveform] { format %.4f [sta::time_sta_ui $edge] }]
    if {![regsub { (-period \S+)} $command " \\1 -waveform {$edges}" command]} {
      error "handoff sdc: no period in '$command'"
    }
  }

  # Reasons of the calls that name the same objects
  if {$name in $::handoff::commands} {
    set names [lsort -unique [lmap {whole object} [regexp -all -inline {get_\w+ \{([^\}]*)\}} $command] { set object }]]
    set reasons {}
    set covered {}
    for {set index 0} {$index < [llength $::handoff::calls]} {incr index} {
      set call [lindex $::handoff::calls $index]
      if {[dict get $call command] ne $name} continue
      set call_names [dict get $call names]
      if {[llength $names] || [llength $call_names]} {
        set shared [lmap object $names { if {$object ni $call_names} continue; set object }]
        if {![llength $shared]} continue
        lappend covered {*}$shared
      }
      dict set call used 1
      lset ::handoff::calls $index $call
      set reason [::handoff::reason [dict get $call line]]
      if {$reason ni $reasons} {
        lappend reasons $reason
      }
    }
    if {![llength $reasons] || [llength [lsort -unique $covered]] != [llength $names]} {
      error "handoff sdc: no call in [file tail $constraints] explains '$command'"
    }
    if {$reasons ne $last_reasons} {
      lappend lines {*}$reasons
    }
    set last_reasons $reasons
  } else {
    set last_reasons {}
  }
  lappend lines $command
}

foreach call $::handoff::calls {
  if {![dict get $call used]} {
    error "handoff sdc: [dict get $call command] of [file tail $constraints] line [dict get $call line] is missing from the written SDC"
  }
}

set out [open $handoff.new w]
puts $out [join $lines \n]
close $out
file rename -force $handoff.new $handoff
puts "handoff sdc: wrote $handoff, [llength $::handoff::calls] exceptions and derates with their reasons"
