# Pins from the committed pin order

set block [ord::get_db_block]
set order_file $flow_dir/pin_order.txt
if {[info exists ::env(PIN_ORDER_FILE)]} {
  set order_file $::env(PIN_ORDER_FILE)
}
set order [open $order_file]
set placed 0
while {[gets $order line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name edge layer x y
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin order names $name, which is no port of the design"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr placed
}
close $order

set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "pin order places $placed pins, the design has $ports ports"
}
puts "pins: $placed placed"
