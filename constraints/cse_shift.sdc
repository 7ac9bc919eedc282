# Mahogany-CSE scan shift, times in ps and loads in fF

set shift_period 10000

# Clocks
# The tester drives both clock ports at 100 MHz in phase.
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_aclk]
set_clock_uncertainty -setup 300 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has only a typical Liberty view, so its own delays take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]
set port_budget [expr {0.30 * $shift_period}]

# Register port
set axi_inputs [get_ports -filter "direction == input && name != axi_aclk && name != axi_aresetn" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_input_delay {*}$axi_edge -max $port_budget $axi_inputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs
set_output_delay {*}$axi_edge -max $port_budget $axi_outputs

# Every other port, on clk. scan_en is among them: it is timed in this mode with no case analysis,
# from the tester's clk edge to the scan flops' SE pins, the clock gate copies' test enables and the
# scan_out gates, so that a change of scan_en within the input budget acts at the next clk edge.
# Paths that scan_en selects are timed here both ways, shift and capture, at the tester's clock.
set core_inputs [get_ports -filter "direction == input && name !~ axi_* && name != clk && name != rst_n" *]
set core_outputs [get_ports -filter "direction == output && name !~ axi_*" *]
set_input_delay {*}$core_edge -min 0 $core_inputs
set_input_delay {*}$core_edge -max $port_budget $core_inputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_output_delay {*}$core_edge -max $port_budget $core_outputs

# Resets
set reset_inputs [get_ports {rst_n axi_aresetn}]

# The reset pins are asynchronous and stay inactive during a shift. Their path to the first
# synchronizer stage keeps the functional bound of one core period.
set_max_delay -ignore_clock_latency -from $reset_inputs 980

# The reset pins have no clock, so their paths have no hold check.
set_false_path -hold -from $reset_inputs
