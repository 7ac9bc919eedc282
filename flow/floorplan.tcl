# Floorplan of cse

source [file join [file dirname [info script]] read_design.tcl]
set out_dir $::env(OUT_DIR)

# Outline
set core_low $die_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_low $core_low [expr {$core_low + $core_width}] [expr {$core_low + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# Macros and rows
source $flow_dir/macros.tcl
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Scan flops
source $flow_dir/scan_swap.tcl

# Bus bands
source $flow_dir/fences.tcl

# Pins
source $flow_dir/place_pins.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Power grid
source $flow_dir/pdn.tcl
source $flow_dir/supply_check.tcl

# Utilization of cells and macros, taps left out
source $flow_dir/area.tcl
lassign [layout_area] cell_area tap_area macro_area
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.2f%%, taps %.1f um2" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $tap_area]

write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
