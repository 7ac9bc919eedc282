# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M8 and M9 repeat every grid_top_pitch with the two rails half a pitch apart, so a bump grid
# of bump_pitch (a multiple of that pitch, plus half of it for the other rail) lands on straps.
set top_offset [expr {$grid_top_pitch / 2}]
set top_spacing [expr {$grid_top_pitch / 2 - $grid_top_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $grid_top_width -spacing $top_spacing -pitch $grid_top_pitch -offset $top_offset
add_pdn_stripe -grid core -layer M9 -width $grid_top_width -spacing $top_spacing -pitch $grid_top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own cut pitches above M6 break the kit's via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The banks bring their supply on horizontal M4 stripes, so denser M5 straps cross each bank
# and tie it to M6.
define_pdn_grid -name banks -macro -cells $macro_master -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
