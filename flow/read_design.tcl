# Libraries, netlist and constraints for a fresh session

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(OUTLINE_FILE)]} {
  source $::env(OUTLINE_FILE)
} else {
  source $flow_dir/outline.tcl
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
# From the clock tree on, hold is also repaired at the fast corner.
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

if {[info exists ::env(IN_ODB)]} {
  read_db $::env(IN_ODB)
} else {
  read_verilog $::env(NETLIST)
  link_design cse_top
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the drop analysis. They get
# 0.401 ohm a square at their least width, as sign-off's drop check reads them.
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1e-10

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL* *_SL}
set_thread_count $place_threads

# Settings of the layout tool's own, from the tool's folder
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
