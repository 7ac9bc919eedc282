# Supply pins

# Every supply pin must sit on its net, and each supply net must pass the grid check.
set block [ord::get_db_block]
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  error "[llength $open_pins] supply pins unconnected, such as [lrange $open_pins 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "supply: every supply pin connected"
