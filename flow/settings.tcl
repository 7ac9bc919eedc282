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
set scan_leaf_strip 16.0
set scan_flop_strip 2.7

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

# Clock leaves
# A leaf drives at most 28 register clock pins within a half perimeter of 40 um, about 13 fF of
# pins and 12 to 15 fF of wire. The sinks of one gate are spread among those of its neighbours
# (the six slots of a receive buffer share one area), and a tighter span cut them into leaves of
# 13 sinks on average. The leaves start at the fastest gate and buffer, and the balance below
# steps them down. The tree's cells are SLVT, because in LVT the seven cells from the pin to a
# register took about 55 ps each at the slow corner and the tree came to 385 ps at placement.
set clock_leaf_size 28
set clock_leaf_span 40.0
set clock_leaf_gate ICGx8DC_ASAP7_75t_SL
set clock_leaf_buffer BUFx12f_ASAP7_75t_SL
set clock_bank_buffer BUFx12f_ASAP7_75t_SL

# Clock trunk and branches
# clk splits its core leaves into 4, 4 and 8 parts, 128 branch ends of about nine leaves, and
# each strip into 1, 2 and 4, so that every register leaf sits behind the root, a centre buffer
# and three branch buffers. The sixteen bank buffers are then moved up to feed buffers beside the
# top branch buffers above them, two levels above the register leaves. The wires above the leaves
# are routed on M5 to M7.
set clock_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_branch_buffer BUFx24_ASAP7_75t_SL
set clk_clock_splits {core {4 4 8} north {1 2 4} south {1 2 4}}
set axi_aclk_clock_splits {core {1}}
set clock_centres {{core 1} {{north south} 1}}
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_repeater_span 100.0

# Leaf balance, sizes from the fastest down
# A step changes a leaf by 5 to 15 ps, so 6 ps of tolerance leaves every leaf within one step.
set clock_balance_ladders {
  {ICGx8DC_ASAP7_75t_SL ICGx4DC_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx4_ASAP7_75t_SL}
  {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
}
set clock_balance_tolerance 6.0
set clock_balance_passes 6

# Bank clock advance, in ps at the slow corner on the placement's estimate
# The banks need 50 ps of input hold, and the registers that drive their inputs are clocked with
# the rest of the tree. On the layout of release 1.1 the bank inputs read from -32.6 to +61.5 ps
# of hold at FF without their hold cells (run measure_01), so the bank leaves are balanced to an
# arrival this far ahead of the register leaves' target, about 45 ps at FF. The bank write paths
# had 265 ps of setup or more at SS at 940 ps, and the read paths gain the same amount.
set clock_bank_advance 60.0

# Leaves over the insertion bound after routing, in ps at the slow corner as the hold stage reads it
# The balance sizes the leaves on the placement's estimate. In the first layout of the repaired RTL
# one leaf that it had stepped down, an ICGx4DC of 28 prefix network registers, came out the latest
# of the tree at 300.5 ps in the clock tree check, against the specification's bound of 300 ps. The
# hold stage steps each leaf whose latest sink it reads above this bound back up its ladder before
# it repairs hold (flow/clock_routed.tcl). Its timer, with both corners loaded, read the latest
# sinks about 10 ps later than the clock tree check does: on that layout 101 leaves were stepped,
# and the check then read 297.8 ps where the stage read 308.3.
set clock_routed_insertion_bound 297.0

# Input register advance, in ps at the slow corner on the placement's estimate
# An input's hold counts from the registers' mean clock arrival, and the leaves are balanced to
# the arrival that nine in ten reach, about 12 ps after the mean. The leaves of the 8,472 registers
# within four cells of an input aim this far ahead of that target, which puts them near the mean.
# Sign-off holds port registers within 49 ps of the mean.
set clock_input_advance 15.0

# Timing repair, in ps
# Sign-off read setup 14 to 15 ps better than the layout's own extraction, so 10 ps of setup
# margin is kept for the ECO revision.
# Hold is repaired once, on the routed database with the flow's extraction (flow/hold.tcl). On the
# layout of release 1.1 the layout tool's timer read the same hold as sign-off's timer on the same
# parasitics at every register and bank input, to within 0.3 ps once the old input and bank pads
# were taken off (run measure_01), so the routed margin covers sign-off's own extraction alone.
set setup_margin 10
set routed_hold_margin 3

# The layout tool's timer reads an output's hold against the late arrival of the budget's
# reference register. On the layout of release 1.1 that put every bus output 27.8 to 27.9 ps
# below sign-off at FF (run measure_01), so the bus outputs get this much credit in the layout.
set BUS_OUTPUT_HOLD_CREDIT_PS 25

# Hold repair may use the delay cells, which the platform bars with every other *xp* cell.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Cap on hold buffers, as a share of the instances. The layout takes about 11,900, a tenth.
set hold_buffer_percent 50

# Slew and load repair after hold repair aims this many percent under the limits, because the
# global routes' estimate read some hold buffers' wires short of extraction.
set slew_margin 20
set cap_margin 20

# Routing
set route_gate_slack -30
set route_time_limit 3600
# SLVT cells, which the clock tree uses, need fillers of their own threshold beside them.
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
