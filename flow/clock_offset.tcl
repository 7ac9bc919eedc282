# Mean latencies of the two trees, and the delay buffers ahead of axi_clk that keep them together

# Mean late arrival of the rising edge of a clock at a list of pins, at the slow corner
proc mean_arrival {clock pins} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  if {!$count} {
    error "no arrivals of $clock"
  }
  return [expr {$sum / $count}]
}

proc mean_latency {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  return [mean_arrival $clock $pins]
}

# axi_clk has 71 registers and a far shorter tree than clk. Delay buffers between its pin and its
# root buffer are added or taken out until the two mean latencies are within half a buffer, so
# that paths between the domains see no skew of their own. The route stage calls this again on the
# global routes, which read the long wires of clk faster than the placement's estimate. The router
# keeps its routes only if the netlist changes inside its incremental session, where no estimate
# may be read, so there the whole change is made at once from the delay of one buffer. It leaves
# axi_clk up to one buffer early, because extraction read clk's long wires another 12 ps faster
# than the global routes and axi_clk's insertion then came out over the clock tree bound.
proc delay_chain {} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match axi_clock_delay_* [$inst getName]]} {
      lappend chain [$inst getName]
    }
  }
  return [lsort -dictionary $chain]
}

proc add_delay_buffer {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm axi_aclk] getNet]
  set chain [delay_chain]
  set index [expr {[llength $chain] ? [regsub {^axi_clock_delay_(\d+)$} [lindex $chain end] {\1}] + 1 : 0}]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_delay_buffer] "axi_clock_delay_$index"]
  $delay setLocation {*}[[[lindex [$port_net getITerms] 0] getInst] getLocation]
  $delay setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block "axi_clock_delay_${index}_y"]
  $out_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm connect $out_net
  }
  [$delay findITerm A] connect $port_net
  [$delay findITerm Y] connect $out_net
}

# The buffer at the pin goes, and its loads move to the port's net.
proc remove_delay_buffer {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm axi_aclk] getNet]
  set delay [[lindex [$port_net getITerms] 0] getInst]
  if {![string match axi_clock_delay_* [$delay getName]]} {
    error "axi_clk is late with no delay buffer left at its pin"
  }
  set out_net [[$delay findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $delay} {
      $iterm connect $port_net
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $out_net
}

proc balance_trees {estimate} {
  set core_latency [mean_latency clk]
  set axi_latency [mean_latency axi_clk]
  set start_offset [expr {$axi_latency - $core_latency}]
  set changes 0
  if {$estimate eq "placement"} {
    set step 25.0
    set tries 0
    while {abs($axi_latency - $core_latency) > $step / 2} {
      if {$axi_latency < $core_latency} {
        add_delay_buffer
        incr changes
      } elseif {[llength [delay_chain]]} {
        remove_delay_buffer
        incr changes -1
      } else {
        break
      }
      estimate_parasitics -placement
      set previous $axi_latency
      set axi_latency [mean_latency axi_clk]
      if {abs($axi_latency - $previous) > 1.0} {
        set step [expr {abs($axi_latency - $previous)}]
      }
      if {[incr tries] > 40} {
        error "axi_clk still [expr {$core_latency - $axi_latency}] ps from clk after $changes changes"
      }
    }
  } else {
    set block [ord::get_db_block]
    set chain [delay_chain]
    if {![llength $chain]} {
      error "axi_clk has no delay buffers to measure one by"
    }
    set last [$block findInst [lindex $chain end]]
    set step [expr {([mean_arrival axi_clk [list [get_pins [$last getName]/Y]]] - \
      [mean_arrival axi_clk [list [get_pins [$last getName]/A]]])}]
    set changes [expr {int(floor(($core_latency - $axi_latency) / $step))}]
    for {set count 0} {$count < abs($changes)} {incr count} {
      if {$changes > 0} {
        add_delay_buffer
      } else {
        remove_delay_buffer
      }
    }
  }
  puts [format "clock tree: axi_clk %+.1f ps from clk on the %s estimate, %+d delay buffers, %d in all" \
    $start_offset $estimate $changes [llength [delay_chain]]]
}
