# Bus stage bands

# Stage one sits in the north strip under its pins and stage two in the south strip over them,
# so the hop between them is one clean cycle over the macro rows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set north_low [expr {$die_height - $macro_edge_gap + $macro_halo}]
set south_high [expr {$macro_edge_gap - $macro_halo}]

foreach {stage low high} [list stage1 $north_low [ord::dbu_to_microns [$core yMax]] \
                               stage2 [ord::dbu_to_microns [$core yMin]] $south_high] {
  set region [odb::dbRegion_create $block "bus_$stage"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] [expr {round($low * $dbu)}] [$core xMax] [expr {round($high * $dbu)}]
  set group [odb::dbGroup_create $region "bus_$stage"]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_bus*.${stage}_*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members < 513} {
    error "bus $stage has $members registers, expected 513"
  }
  puts "fence: bus_$stage holds $members registers, y $low to $high"
}
