# Floorplan and layout settings of cse, read by the stage scripts and by check_floorplan.py

# Outline
set core_utilization 0.46
set core_aspect 1.3
set die_margin 2.16
set site_width 0.054
set row_height 0.27

# Macros
set macro_master fakeram_256x128
set macro_edge_gap 8.0
set macro_channel 10.0
set macro_pair_gap 0.108
set macro_halo 1.08
set row_min_width 14.0

# Middle column and bus bands
set middle_width 45.0

# Pins
set edge_pin_layers_vertical {M4 M6}
set edge_pin_layers_horizontal {M5 M7}
set bus_pin_layer M7
set south_pin_layer M5

# Routing
set signal_layer_min M2
set signal_layer_max M7
set supply_layer_max M9

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_limit 30

# Scan
set scan_chains 16
set scan_flop_from DFFHQN
set scan_flop_to SDFH
set scan_lockup_master DLLx1_ASAP7_75t_L

# Power grid
set bump_pitch 50.0
set bump_pad 16.0
set grid_top_pitch [expr {50.0 / 9}]
set grid_top_width 1.6

# Placement
set place_density 0.62
set place_threads 8
set place_seed 1
set port_buffer BUFx2_ASAP7_75t_L

# Clock tree
set clock_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_sink_slew 60
set clock_skew 40
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_bank_buffer BUFx4_ASAP7_75t_L
set bank_clock_levels 4

# Timing repair, in ps
# The hold margin covers the difference between the layout's wire estimates and extraction on
# paths inside the block. Inputs get INPUT_HOLD_PAD_PS on top, through the constraints.
set setup_margin 10
set hold_margin 10
set INPUT_HOLD_PAD_PS 20

# Hold repair may use the delay cells, which the platform bars with every other *xp* cell.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Cap on hold buffers, as a share of the instances. The layout takes about 24,000, a fifth.
set hold_buffer_percent 50

# Slew and load repair after hold repair aims this many percent under the limits, because the
# global routes' estimate read some hold buffers' wires short of extraction.
set slew_margin 20
set cap_margin 20

# Routing
set route_gate_slack -30
set route_time_limit 3600
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
