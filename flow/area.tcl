# Cell, tap and macro area of the block

proc layout_area {} {
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $taps $macros]
}
