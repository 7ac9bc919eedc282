# Mahogany-CSE functional mode, times in ps and loads in fF

# The ECO revision reads this file with CLK_PERIOD_PS set to 940.
if {![info exists CLK_PERIOD_PS]} {
  set CLK_PERIOD_PS 980
}
set core_period $CLK_PERIOD_PS
set axi_period [expr {2 * $core_period}]

# Core clock
set hold_uncertainty 8
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 29.4 [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# Register port clock
# axi_clk comes from the same source as clk at half the rate. It is a clock of its own on axi_aclk,
# because a generated clock on an input port has no path from its master. The setup margin of both
# clocks stays at 3% of the base periods when the ECO revision shortens the period.
create_clock -name axi_clk -period $axi_period -waveform [list 0 $core_period] [get_ports axi_aclk]
set_clock_uncertainty -setup 58.8 [get_clocks axi_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks axi_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has only a typical Liberty view, so its own delays take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan enable
# Scan is off in functional mode, so the shift paths through the flop muxes are not timed here.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Layout correction on bus output hold
# The layout tool's timer checks an output's hold against the late clock arrival of the register
# that the budget names, and sign-off's timer against its early one. On the layout of release 1.1
# the layout read every bus output between 27.8 and 27.9 ps below sign-off at FF, and put hold
# cells on 85 of them that sign-off did not need. The layout stages set BUS_OUTPUT_HOLD_CREDIT_PS
# and check the bus outputs' hold that much earlier. Sign-off leaves it at 0.
if {![info exists BUS_OUTPUT_HOLD_CREDIT_PS]} {
  set BUS_OUTPUT_HOLD_CREDIT_PS 0
}
set bus_output_min $BUS_OUTPUT_HOLD_CREDIT_PS

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# Child links
set child_inputs [get_ports -filter "direction == input" ch*]
set child_outputs [get_ports -filter "direction == output" ch*]
set_input_delay {*}$core_edge -min 0 $child_inputs
set_input_delay {*}$core_edge -max [expr {0.45 * $core_period}] $child_inputs
set_output_delay {*}$core_edge -min 0 $child_outputs
set_output_delay {*}$core_edge -max [expr {0.45 * $core_period}] $child_outputs

# Parent link
set parent_inputs [get_ports -filter "direction == input" par_*]
set parent_outputs [get_ports -filter "direction == output" par_*]
set_input_delay {*}$core_edge -min 0 $parent_inputs
set_input_delay {*}$core_edge -max [expr {0.50 * $core_period}] $parent_inputs
set_output_delay {*}$core_edge -min 0 $parent_outputs
set_output_delay {*}$core_edge -max [expr {0.50 * $core_period}] $parent_outputs

# Pass-through bus
set bus_inputs [get_ports {bus_in_data* bus_in_valid}]
set bus_outputs [get_ports {bus_out_data* bus_out_valid}]
set_input_delay {*}$core_edge -min 0 $bus_inputs
set_input_delay {*}$core_edge -max [expr {0.55 * $core_period}] $bus_inputs
set_output_delay {*}$core_edge -min $bus_output_min $bus_outputs
set_output_delay {*}$core_edge -max [expr {0.45 * $core_period}] $bus_outputs

# Register port
set axi_inputs [get_ports -filter "direction == input && name != axi_aclk && name != axi_aresetn" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_input_delay {*}$axi_edge -max [expr {0.40 * $axi_period}] $axi_inputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs
set_output_delay {*}$axi_edge -max [expr {0.40 * $axi_period}] $axi_outputs

# Scan ports
# The tester uses these only in shift, so in functional mode they take the shift budget on clk.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_input_delay {*}$core_edge -max [expr {0.30 * $core_period}] $scan_inputs
set_output_delay {*}$core_edge -min 0 $scan_outputs
set_output_delay {*}$core_edge -max [expr {0.30 * $core_period}] $scan_outputs

# Resets
set core_reset [get_ports rst_n]
set axi_reset [get_ports axi_aresetn]

# Each reset pin also gets an input delay at its clock's edge, because layout leaves an input
# without one untimed, and the bound below would not act there.
set_input_delay {*}$core_edge 0 $core_reset
set_input_delay {*}$axi_edge 0 $axi_reset

# rst_n and axi_aresetn are asynchronous at the pins and enter two-stage synchronizers. The path from
# each pin to its first stage is bounded to one period of its clock, to keep the synchronizer near
# the pin.
set_max_delay -ignore_clock_latency -from $core_reset $core_period
set_max_delay -ignore_clock_latency -from $axi_reset $axi_period

# The reset pins are asynchronous, so their paths have no hold check.
set_false_path -hold -from [list $core_reset $axi_reset]
