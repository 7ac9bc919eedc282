# Scan flop swap

# Every DFFHQN flop becomes the SDFH of the same drive, keeping its name and nets. The scan
# input stays open until the chains are stitched after the first placement.
set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [$block findNet scan_en]
if {$enable_net eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp "^${scan_flop_from}(x\[0-9\]+)_(ASAP7_75t_\[A-Z\]+)\$" $master_name -> drive flavour]} {
    continue
  }
  set twin [$db findMaster "${scan_flop_to}${drive}_${flavour}"]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    lappend nets $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left} {
  error "$left flops without a scan twin are left"
}
puts "scan swap: $swapped flops"
