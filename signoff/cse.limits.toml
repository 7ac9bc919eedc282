# Mahogany-CSE collective scan engine: the specification's limits

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM macro is taken at 5 mW. The macro's Liberty view already gives
# about 2.9 mW at this clock (1.345 pJ per clock edge and 0.13 mW leakage),
# and sign-off adds this setting on top of it.
[power]
macro_mw.fakeram_256x128 = 2.1

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.98
uncertainty_ns = [0.008, 0.0294]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.96
uncertainty_ns = [0.008, 0.0588]

[[timing.clock]]
name = ["clk", "axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Ports, functional mode
[[timing.port]]
name = ["ch*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["par_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["bus_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 45]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Ports, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput of the prefix network
[[goal]]
figure = "bench_scan_cycles"
max = 16

# Outline, fixed at RTL freeze from the 46% starting utilization: a die of
# 250.506 x 324.54 um around a core of 246.186 x 320.22 um. It is never grown.
[[goal]]
figure = "die_area_um2"
max = 81299.3
