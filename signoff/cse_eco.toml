# Mahogany-CSE, the ECO revision at 940 ps: the base configuration with the ECO layout
include = "signoff/cse.limits.toml"
# The timing audit of the ECO layout, with the SLVT Liberty loaded, had not ended after the
# 60 minutes that the default allows; the base's took 53.
patience = 5
# eco/design.json is design.json with the ECO clocks, written by make eco-design (scripts/eco_design.py)
design = "eco/design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/cse_top.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The ECO revision is the base's routed database after a script of threshold swaps, resizes and
# buffers. Its logic, ports, pins, outline and clock trees must be those of the base.
[frozen]
start = "build/cse/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO to 940 ps may only swap, size, buffer and move cells of the routed base layout"

[[mode]]
name = "func"
sdc = ["constraints/cse_func.sdc"]
vars = { CLK_PERIOD_PS = "940" }

[[mode]]
name = "shift"
sdc = ["constraints/cse_shift.sdc"]

# Scan ports in functional mode carry no traffic, and the SDC gives them the shift budget.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous at the pin, into its two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
modes = ["func"]
reason = "register port reset, asynchronous at the pin, into its two-stage synchronizer on axi_clk"

# The shift mode times scan_en rather than holding it at 1, so the capture paths from the reset pins
# into their synchronizers' first stages are seen there too.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
modes = ["shift"]
reason = "core reset, asynchronous at the pin and inactive during shift and capture, into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
to = ["u_axi_reset.first_stage"]
modes = ["shift"]
reason = "register port reset, asynchronous at the pin and inactive during shift and capture, into its two-stage synchronizer"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and axi_clk domains"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register port answers only OKAY or SLVERR, so bit 0 of every response is 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "byte address bits 1:0 are ignored, since every register is one 32-bit word"

[[allow]]
what = "unread_input"
names = [
  "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
  "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
  "axi_wstrb[2]", "axi_wstrb[3]",
]
reason = "no register has a writable or write-to-act bit above bit 15"

[[allow]]
what = "unread_input"
names = ["par_rx_last", "par_rx_op"]
reason = "the op and last fields of an offset beat are not checked, as the interface specification states"

# Supply
# The chip above feeds each rail at bumps on a 50 um grid, the ground grid offset by half a pitch.
# Each bump is the points of its footprint that lie on M9 straps of its net.
[power]
sources.VDD = [
  ["M9", 29.940, 19.000], ["M9", 29.940, 22.000], ["M9", 29.940, 25.000], ["M9", 29.940, 28.000], ["M9", 29.940, 31.000],
  ["M9", 24.384, 19.000], ["M9", 24.384, 22.000], ["M9", 24.384, 25.000], ["M9", 24.384, 28.000], ["M9", 24.384, 31.000],
  ["M9", 18.828, 19.000], ["M9", 18.828, 22.000], ["M9", 18.828, 25.000], ["M9", 18.828, 28.000], ["M9", 18.828, 31.000],
  ["M9", 29.940, 69.000], ["M9", 29.940, 72.000], ["M9", 29.940, 75.000], ["M9", 29.940, 78.000], ["M9", 29.940, 81.000],
  ["M9", 24.384, 69.000], ["M9", 24.384, 72.000], ["M9", 24.384, 75.000], ["M9", 24.384, 78.000], ["M9", 24.384, 81.000],
  ["M9", 18.828, 69.000], ["M9", 18.828, 72.000], ["M9", 18.828, 75.000], ["M9", 18.828, 78.000], ["M9", 18.828, 81.000],
  ["M9", 29.940, 119.000], ["M9", 29.940, 122.000], ["M9", 29.940, 125.000], ["M9", 29.940, 128.000], ["M9", 29.940, 131.000],
  ["M9", 24.384, 119.000], ["M9", 24.384, 122.000], ["M9", 24.384, 125.000], ["M9", 24.384, 128.000], ["M9", 24.384, 131.000],
  ["M9", 18.828, 119.000], ["M9", 18.828, 122.000], ["M9", 18.828, 125.000], ["M9", 18.828, 128.000], ["M9", 18.828, 131.000],
  ["M9", 29.940, 169.000], ["M9", 29.940, 172.000], ["M9", 29.940, 175.000], ["M9", 29.940, 178.000], ["M9", 29.940, 181.000],
  ["M9", 24.384, 169.000], ["M9", 24.384, 172.000], ["M9", 24.384, 175.000], ["M9", 24.384, 178.000], ["M9", 24.384, 181.000],
  ["M9", 18.828, 169.000], ["M9", 18.828, 172.000], ["M9", 18.828, 175.000], ["M9", 18.828, 178.000], ["M9", 18.828, 181.000],
  ["M9", 29.940, 219.000], ["M9", 29.940, 222.000], ["M9", 29.940, 225.000], ["M9", 29.940, 228.000], ["M9", 29.940, 231.000],
  ["M9", 24.384, 219.000], ["M9", 24.384, 222.000], ["M9", 24.384, 225.000], ["M9", 24.384, 228.000], ["M9", 24.384, 231.000],
  ["M9", 18.828, 219.000], ["M9", 18.828, 222.000], ["M9", 18.828, 225.000], ["M9", 18.828, 228.000], ["M9", 18.828, 231.000],
  ["M9", 29.940, 269.000], ["M9", 29.940, 272.000], ["M9", 29.940, 275.000], ["M9", 29.940, 278.000], ["M9", 29.940, 281.000],
  ["M9", 24.384, 269.000], ["M9", 24.384, 272.000], ["M9", 24.384, 275.000], ["M9", 24.384, 278.000], ["M9", 24.384, 281.000],
  ["M9", 18.828, 269.000], ["M9", 18.828, 272.000], ["M9", 18.828, 275.000], ["M9", 18.828, 278.000], ["M9", 18.828, 281.000],
  ["M9", 79.944, 19.000], ["M9", 79.944, 22.000], ["M9", 79.944, 25.000], ["M9", 79.944, 28.000], ["M9", 79.944, 31.000],
  ["M9", 74.388, 19.000], ["M9", 74.388, 22.000], ["M9", 74.388, 25.000], ["M9", 74.388, 28.000], ["M9", 74.388, 31.000],
  ["M9", 68.832, 19.000], ["M9", 68.832, 22.000], ["M9", 68.832, 25.000], ["M9", 68.832, 28.000], ["M9", 68.832, 31.000],
  ["M9", 79.944, 69.000], ["M9", 79.944, 72.000], ["M9", 79.944, 75.000], ["M9", 79.944, 78.000], ["M9", 79.944, 81.000],
  ["M9", 74.388, 69.000], ["M9", 74.388, 72.000], ["M9", 74.388, 75.000], ["M9", 74.388, 78.000], ["M9", 74.388, 81.000],
  ["M9", 68.832, 69.000], ["M9", 68.832, 72.000], ["M9", 68.832, 75.000], ["M9", 68.832, 78.000], ["M9", 68.832, 81.000],
  ["M9", 79.944, 119.000], ["M9", 79.944, 122.000], ["M9", 79.944, 125.000], ["M9", 79.944, 128.000], ["M9", 79.944, 131.000],
  ["M9", 74.388, 119.000], ["M9", 74.388, 122.000], ["M9", 74.388, 125.000], ["M9", 74.388, 128.000], ["M9", 74.388, 131.000],
  ["M9", 68.832, 119.000], ["M9", 68.832, 122.000], ["M9", 68.832, 125.000], ["M9", 68.832, 128.000], ["M9", 68.832, 131.000],
  ["M9", 79.944, 169.000], ["M9", 79.944, 172.000], ["M9", 79.944, 175.000], ["M9", 79.944, 178.000], ["M9", 79.944, 181.000],
  ["M9", 74.388, 169.000], ["M9", 74.388, 172.000], ["M9", 74.388, 175.000], ["M9", 74.388, 178.000], ["M9", 74.388, 181.000],
  ["M9", 68.832, 169.000], ["M9", 68.832, 172.000], ["M9", 68.832, 175.000], ["M9", 68.832, 178.000], ["M9", 68.832, 181.000],
  ["M9", 79.944, 219.000], ["M9", 79.944, 222.000], ["M9", 79.944, 225.000], ["M9", 79.944, 228.000], ["M9", 79.944, 231.000],
  ["M9", 74.388, 219.000], ["M9", 74.388, 222.000], ["M9", 74.388, 225.000], ["M9", 74.388, 228.000], ["M9", 74.388, 231.000],
  ["M9", 68.832, 219.000], ["M9", 68.832, 222.000], ["M9", 68.832, 225.000], ["M9", 68.832, 228.000], ["M9", 68.832, 231.000],
  ["M9", 79.944, 269.000], ["M9", 79.944, 272.000], ["M9", 79.944, 275.000], ["M9", 79.944, 278.000], ["M9", 79.944, 281.000],
  ["M9", 74.388, 269.000], ["M9", 74.388, 272.000], ["M9", 74.388, 275.000], ["M9", 74.388, 278.000], ["M9", 74.388, 281.000],
  ["M9", 68.832, 269.000], ["M9", 68.832, 272.000], ["M9", 68.832, 275.000], ["M9", 68.832, 278.000], ["M9", 68.832, 281.000],
  ["M9", 129.948, 19.000], ["M9", 129.948, 22.000], ["M9", 129.948, 25.000], ["M9", 129.948, 28.000], ["M9", 129.948, 31.000],
  ["M9", 124.392, 19.000], ["M9", 124.392, 22.000], ["M9", 124.392, 25.000], ["M9", 124.392, 28.000], ["M9", 124.392, 31.000],
  ["M9", 118.836, 19.000], ["M9", 118.836, 22.000], ["M9", 118.836, 25.000], ["M9", 118.836, 28.000], ["M9", 118.836, 31.000],
  ["M9", 129.948, 69.000], ["M9", 129.948, 72.000], ["M9", 129.948, 75.000], ["M9", 129.948, 78.000], ["M9", 129.948, 81.000],
  ["M9", 124.392, 69.000], ["M9", 124.392, 72.000], ["M9", 124.392, 75.000], ["M9", 124.392, 78.000], ["M9", 124.392, 81.000],
  ["M9", 118.836, 69.000], ["M9", 118.836, 72.000], ["M9", 118.836, 75.000], ["M9", 118.836, 78.000], ["M9", 118.836, 81.000],
  ["M9", 129.948, 119.000], ["M9", 129.948, 122.000], ["M9", 129.948, 125.000], ["M9", 129.948, 128.000], ["M9", 129.948, 131.000],
  ["M9", 124.392, 119.000], ["M9", 124.392, 122.000], ["M9", 124.392, 125.000], ["M9", 124.392, 128.000], ["M9", 124.392, 131.000],
  ["M9", 118.836, 119.000], ["M9", 118.836, 122.000], ["M9", 118.836, 125.000], ["M9", 118.836, 128.000], ["M9", 118.836, 131.000],
  ["M9", 129.948, 169.000], ["M9", 129.948, 172.000], ["M9", 129.948, 175.000], ["M9", 129.948, 178.000], ["M9", 129.948, 181.000],
  ["M9", 124.392, 169.000], ["M9", 124.392, 172.000], ["M9", 124.392, 175.000], ["M9", 124.392, 178.000], ["M9", 124.392, 181.000],
  ["M9", 118.836, 169.000], ["M9", 118.836, 172.000], ["M9", 118.836, 175.000], ["M9", 118.836, 178.000], ["M9", 118.836, 181.000],
  ["M9", 129.948, 219.000], ["M9", 129.948, 222.000], ["M9", 129.948, 225.000], ["M9", 129.948, 228.000], ["M9", 129.948, 231.000],
  ["M9", 124.392, 219.000], ["M9", 124.392, 222.000], ["M9", 124.392, 225.000], ["M9", 124.392, 228.000], ["M9", 124.392, 231.000],
  ["M9", 118.836, 219.000], ["M9", 118.836, 222.000], ["M9", 118.836, 225.000], ["M9", 118.836, 228.000], ["M9", 118.836, 231.000],
  ["M9", 129.948, 269.000], ["M9", 129.948, 272.000], ["M9", 129.948, 275.000], ["M9", 129.948, 278.000], ["M9", 129.948, 281.000],
  ["M9", 124.392, 269.000], ["M9", 124.392, 272.000], ["M9", 124.392, 275.000], ["M9", 124.392, 278.000], ["M9", 124.392, 281.000],
  ["M9", 118.836, 269.000], ["M9", 118.836, 272.000], ["M9", 118.836, 275.000], ["M9", 118.836, 278.000], ["M9", 118.836, 281.000],
  ["M9", 179.952, 19.000], ["M9", 179.952, 22.000], ["M9", 179.952, 25.000], ["M9", 179.952, 28.000], ["M9", 179.952, 31.000],
  ["M9", 174.396, 19.000], ["M9", 174.396, 22.000], ["M9", 174.396, 25.000], ["M9", 174.396, 28.000], ["M9", 174.396, 31.000],
  ["M9", 168.840, 19.000], ["M9", 168.840, 22.000], ["M9", 168.840, 25.000], ["M9", 168.840, 28.000], ["M9", 168.840, 31.000],
  ["M9", 179.952, 69.000], ["M9", 179.952, 72.000], ["M9", 179.952, 75.000], ["M9", 179.952, 78.000], ["M9", 179.952, 81.000],
  ["M9", 174.396, 69.000], ["M9", 174.396, 72.000], ["M9", 174.396, 75.000], ["M9", 174.396, 78.000], ["M9", 174.396, 81.000],
  ["M9", 168.840, 69.000], ["M9", 168.840, 72.000], ["M9", 168.840, 75.000], ["M9", 168.840, 78.000], ["M9", 168.840, 81.000],
  ["M9", 179.952, 119.000], ["M9", 179.952, 122.000], ["M9", 179.952, 125.000], ["M9", 179.952, 128.000], ["M9", 179.952, 131.000],
  ["M9", 174.396, 119.000], ["M9", 174.396, 122.000], ["M9", 174.396, 125.000], ["M9", 174.396, 128.000], ["M9", 174.396, 131.000],
  ["M9", 168.840, 119.000], ["M9", 168.840, 122.000], ["M9", 168.840, 125.000], ["M9", 168.840, 128.000], ["M9", 168.840, 131.000],
  ["M9", 179.952, 169.000], ["M9", 179.952, 172.000], ["M9", 179.952, 175.000], ["M9", 179.952, 178.000], ["M9", 179.952, 181.000],
  ["M9", 174.396, 169.000], ["M9", 174.396, 172.000], ["M9", 174.396, 175.000], ["M9", 174.396, 178.000], ["M9", 174.396, 181.000],
  ["M9", 168.840, 169.000], ["M9", 168.840, 172.000], ["M9", 168.840, 175.000], ["M9", 168.840, 178.000], ["M9", 168.840, 181.000],
  ["M9", 179.952, 219.000], ["M9", 179.952, 222.000], ["M9", 179.952, 225.000], ["M9", 179.952, 228.000], ["M9", 179.952, 231.000],
  ["M9", 174.396, 219.000], ["M9", 174.396, 222.000], ["M9", 174.396, 225.000], ["M9", 174.396, 228.000], ["M9", 174.396, 231.000],
  ["M9", 168.840, 219.000], ["M9", 168.840, 222.000], ["M9", 168.840, 225.000], ["M9", 168.840, 228.000], ["M9", 168.840, 231.000],
  ["M9", 179.952, 269.000], ["M9", 179.952, 272.000], ["M9", 179.952, 275.000], ["M9", 179.952, 278.000], ["M9", 179.952, 281.000],
  ["M9", 174.396, 269.000], ["M9", 174.396, 272.000], ["M9", 174.396, 275.000], ["M9", 174.396, 278.000], ["M9", 174.396, 281.000],
  ["M9", 168.840, 269.000], ["M9", 168.840, 272.000], ["M9", 168.840, 275.000], ["M9", 168.840, 278.000], ["M9", 168.840, 281.000],
  ["M9", 229.956, 19.000], ["M9", 229.956, 22.000], ["M9", 229.956, 25.000], ["M9", 229.956, 28.000], ["M9", 229.956, 31.000],
  ["M9", 224.400, 19.000], ["M9", 224.400, 22.000], ["M9", 224.400, 25.000], ["M9", 224.400, 28.000], ["M9", 224.400, 31.000],
  ["M9", 218.844, 19.000], ["M9", 218.844, 22.000], ["M9", 218.844, 25.000], ["M9", 218.844, 28.000], ["M9", 218.844, 31.000],
  ["M9", 229.956, 69.000], ["M9", 229.956, 72.000], ["M9", 229.956, 75.000], ["M9", 229.956, 78.000], ["M9", 229.956, 81.000],
  ["M9", 224.400, 69.000], ["M9", 224.400, 72.000], ["M9", 224.400, 75.000], ["M9", 224.400, 78.000], ["M9", 224.400, 81.000],
  ["M9", 218.844, 69.000], ["M9", 218.844, 72.000], ["M9", 218.844, 75.000], ["M9", 218.844, 78.000], ["M9", 218.844, 81.000],
  ["M9", 229.956, 119.000], ["M9", 229.956, 122.000], ["M9", 229.956, 125.000], ["M9", 229.956, 128.000], ["M9", 229.956, 131.000],
  ["M9", 224.400, 119.000], ["M9", 224.400, 122.000], ["M9", 224.400, 125.000], ["M9", 224.400, 128.000], ["M9", 224.400, 131.000],
  ["M9", 218.844, 119.000], ["M9", 218.844, 122.000], ["M9", 218.844, 125.000], ["M9", 218.844, 128.000], ["M9", 218.844, 131.000],
  ["M9", 229.956, 169.000], ["M9", 229.956, 172.000], ["M9", 229.956, 175.000], ["M9", 229.956, 178.000], ["M9", 229.956, 181.000],
  ["M9", 224.400, 169.000], ["M9", 224.400, 172.000], ["M9", 224.400, 175.000], ["M9", 224.400, 178.000], ["M9", 224.400, 181.000],
  ["M9", 218.844, 169.000], ["M9", 218.844, 172.000], ["M9", 218.844, 175.000], ["M9", 218.844, 178.000], ["M9", 218.844, 181.000],
  ["M9", 229.956, 219.000], ["M9", 229.956, 222.000], ["M9", 229.956, 225.000], ["M9", 229.956, 228.000], ["M9", 229.956, 231.000],
  ["M9", 224.400, 219.000], ["M9", 224.400, 222.000], ["M9", 224.400, 225.000], ["M9", 224.400, 228.000], ["M9", 224.400, 231.000],
  ["M9", 218.844, 219.000], ["M9", 218.844, 222.000], ["M9", 218.844, 225.000], ["M9", 218.844, 228.000], ["M9", 218.844, 231.000],
  ["M9", 229.956, 269.000], ["M9", 229.956, 272.000], ["M9", 229.956, 275.000], ["M9", 229.956, 278.000], ["M9", 229.956, 281.000],
  ["M9", 224.400, 269.000], ["M9", 224.400, 272.000], ["M9", 224.400, 275.000], ["M9", 224.400, 278.000], ["M9", 224.400, 281.000],
  ["M9", 218.844, 269.000], ["M9", 218.844, 272.000], ["M9", 218.844, 275.000], ["M9", 218.844, 278.000], ["M9", 218.844, 281.000],
]
sources.VSS = [
  ["M9", 54.942, 44.000], ["M9", 54.942, 47.000], ["M9", 54.942, 50.000], ["M9", 54.942, 53.000], ["M9", 54.942, 56.000],
  ["M9", 49.386, 44.000], ["M9", 49.386, 47.000], ["M9", 49.386, 50.000], ["M9", 49.386, 53.000], ["M9", 49.386, 56.000],
  ["M9", 43.830, 44.000], ["M9", 43.830, 47.000], ["M9", 43.830, 50.000], ["M9", 43.830, 53.000], ["M9", 43.830, 56.000],
  ["M9", 54.942, 94.000], ["M9", 54.942, 97.000], ["M9", 54.942, 100.000], ["M9", 54.942, 103.000], ["M9", 54.942, 106.000],
  ["M9", 49.386, 94.000], ["M9", 49.386, 97.000], ["M9", 49.386, 100.000], ["M9", 49.386, 103.000], ["M9", 49.386, 106.000],
  ["M9", 43.830, 94.000], ["M9", 43.830, 97.000], ["M9", 43.830, 100.000], ["M9", 43.830, 103.000], ["M9", 43.830, 106.000],
  ["M9", 54.942, 144.000], ["M9", 54.942, 147.000], ["M9", 54.942, 150.000], ["M9", 54.942, 153.000], ["M9", 54.942, 156.000],
  ["M9", 49.386, 144.000], ["M9", 49.386, 147.000], ["M9", 49.386, 150.000], ["M9", 49.386, 153.000], ["M9", 49.386, 156.000],
  ["M9", 43.830, 144.000], ["M9", 43.830, 147.000], ["M9", 43.830, 150.000], ["M9", 43.830, 153.000], ["M9", 43.830, 156.000],
  ["M9", 54.942, 194.000], ["M9", 54.942, 197.000], ["M9", 54.942, 200.000], ["M9", 54.942, 203.000], ["M9", 54.942, 206.000],
  ["M9", 49.386, 194.000], ["M9", 49.386, 197.000], ["M9", 49.386, 200.000], ["M9", 49.386, 203.000], ["M9", 49.386, 206.000],
  ["M9", 43.830, 194.000], ["M9", 43.830, 197.000], ["M9", 43.830, 200.000], ["M9", 43.830, 203.000], ["M9", 43.830, 206.000],
  ["M9", 54.942, 244.000], ["M9", 54.942, 247.000], ["M9", 54.942, 250.000], ["M9", 54.942, 253.000], ["M9", 54.942, 256.000],
  ["M9", 49.386, 244.000], ["M9", 49.386, 247.000], ["M9", 49.386, 250.000], ["M9", 49.386, 253.000], ["M9", 49.386, 256.000],
  ["M9", 43.830, 244.000], ["M9", 43.830, 247.000], ["M9", 43.830, 250.000], ["M9", 43.830, 253.000], ["M9", 43.830, 256.000],
  ["M9", 54.942, 294.000], ["M9", 54.942, 297.000], ["M9", 54.942, 300.000], ["M9", 54.942, 303.000], ["M9", 54.942, 306.000],
  ["M9", 49.386, 294.000], ["M9", 49.386, 297.000], ["M9", 49.386, 300.000], ["M9", 49.386, 303.000], ["M9", 49.386, 306.000],
  ["M9", 43.830, 294.000], ["M9", 43.830, 297.000], ["M9", 43.830, 300.000], ["M9", 43.830, 303.000], ["M9", 43.830, 306.000],
  ["M9", 104.946, 44.000], ["M9", 104.946, 47.000], ["M9", 104.946, 50.000], ["M9", 104.946, 53.000], ["M9", 104.946, 56.000],
  ["M9", 99.390, 44.000], ["M9", 99.390, 47.000], ["M9", 99.390, 50.000], ["M9", 99.390, 53.000], ["M9", 99.390, 56.000],
  ["M9", 93.834, 44.000], ["M9", 93.834, 47.000], ["M9", 93.834, 50.000], ["M9", 93.834, 53.000], ["M9", 93.834, 56.000],
  ["M9", 104.946, 94.000], ["M9", 104.946, 97.000], ["M9", 104.946, 100.000], ["M9", 104.946, 103.000], ["M9", 104.946, 106.000],
  ["M9", 99.390, 94.000], ["M9", 99.390, 97.000], ["M9", 99.390, 100.000], ["M9", 99.390, 103.000], ["M9", 99.390, 106.000],
  ["M9", 93.834, 94.000], ["M9", 93.834, 97.000], ["M9", 93.834, 100.000], ["M9", 93.834, 103.000], ["M9", 93.834, 106.000],
  ["M9", 104.946, 144.000], ["M9", 104.946, 147.000], ["M9", 104.946, 150.000], ["M9", 104.946, 153.000], ["M9", 104.946, 156.000],
  ["M9", 99.390, 144.000], ["M9", 99.390, 147.000], ["M9", 99.390, 150.000], ["M9", 99.390, 153.000], ["M9", 99.390, 156.000],
  ["M9", 93.834, 144.000], ["M9", 93.834, 147.000], ["M9", 93.834, 150.000], ["M9", 93.834, 153.000], ["M9", 93.834, 156.000],
  ["M9", 104.946, 194.000], ["M9", 104.946, 197.000], ["M9", 104.946, 200.000], ["M9", 104.946, 203.000], ["M9", 104.946, 206.000],
  ["M9", 99.390, 194.000], ["M9", 99.390, 197.000], ["M9", 99.390, 200.000], ["M9", 99.390, 203.000], ["M9", 99.390, 206.000],
  ["M9", 93.834, 194.000], ["M9", 93.834, 197.000], ["M9", 93.834, 200.000], ["M9", 93.834, 203.000], ["M9", 93.834, 206.000],
  ["M9", 104.946, 244.000], ["M9", 104.946, 247.000], ["M9", 104.946, 250.000], ["M9", 104.946, 253.000], ["M9", 104.946, 256.000],
  ["M9", 99.390, 244.000], ["M9", 99.390, 247.000], ["M9", 99.390, 250.000], ["M9", 99.390, 253.000], ["M9", 99.390, 256.000],
  ["M9", 93.834, 244.000], ["M9", 93.834, 247.000], ["M9", 93.834, 250.000], ["M9", 93.834, 253.000], ["M9", 93.834, 256.000],
  ["M9", 104.946, 294.000], ["M9", 104.946, 297.000], ["M9", 104.946, 300.000], ["M9", 104.946, 303.000], ["M9", 104.946, 306.000],
  ["M9", 99.390, 294.000], ["M9", 99.390, 297.000], ["M9", 99.390, 300.000], ["M9", 99.390, 303.000], ["M9", 99.390, 306.000],
  ["M9", 93.834, 294.000], ["M9", 93.834, 297.000], ["M9", 93.834, 300.000], ["M9", 93.834, 303.000], ["M9", 93.834, 306.000],
  ["M9", 154.950, 44.000], ["M9", 154.950, 47.000], ["M9", 154.950, 50.000], ["M9", 154.950, 53.000], ["M9", 154.950, 56.000],
  ["M9", 149.394, 44.000], ["M9", 149.394, 47.000], ["M9", 149.394, 50.000], ["M9", 149.394, 53.000], ["M9", 149.394, 56.000],
  ["M9", 143.838, 44.000], ["M9", 143.838, 47.000], ["M9", 143.838, 50.000], ["M9", 143.838, 53.000], ["M9", 143.838, 56.000],
  ["M9", 154.950, 94.000], ["M9", 154.950, 97.000], ["M9", 154.950, 100.000], ["M9", 154.950, 103.000], ["M9", 154.950, 106.000],
  ["M9", 149.394, 94.000], ["M9", 149.394, 97.000], ["M9", 149.394, 100.000], ["M9", 149.394, 103.000], ["M9", 149.394, 106.000],
  ["M9", 143.838, 94.000], ["M9", 143.838, 97.000], ["M9", 143.838, 100.000], ["M9", 143.838, 103.000], ["M9", 143.838, 106.000],
  ["M9", 154.950, 144.000], ["M9", 154.950, 147.000], ["M9", 154.950, 150.000], ["M9", 154.950, 153.000], ["M9", 154.950, 156.000],
  ["M9", 149.394, 144.000], ["M9", 149.394, 147.000], ["M9", 149.394, 150.000], ["M9", 149.394, 153.000], ["M9", 149.394, 156.000],
  ["M9", 143.838, 144.000], ["M9", 143.838, 147.000], ["M9", 143.838, 150.000], ["M9", 143.838, 153.000], ["M9", 143.838, 156.000],
  ["M9", 154.950, 194.000], ["M9", 154.950, 197.000], ["M9", 154.950, 200.000], ["M9", 154.950, 203.000], ["M9", 154.950, 206.000],
  ["M9", 149.394, 194.000], ["M9", 149.394, 197.000], ["M9", 149.394, 200.000], ["M9", 149.394, 203.000], ["M9", 149.394, 206.000],
  ["M9", 143.838, 194.000], ["M9", 143.838, 197.000], ["M9", 143.838, 200.000], ["M9", 143.838, 203.000], ["M9", 143.838, 206.000],
  ["M9", 154.950, 244.000], ["M9", 154.950, 247.000], ["M9", 154.950, 250.000], ["M9", 154.950, 253.000], ["M9", 154.950, 256.000],
  ["M9", 149.394, 244.000], ["M9", 149.394, 247.000], ["M9", 149.394, 250.000], ["M9", 149.394, 253.000], ["M9", 149.394, 256.000],
  ["M9", 143.838, 244.000], ["M9", 143.838, 247.000], ["M9", 143.838, 250.000], ["M9", 143.838, 253.000], ["M9", 143.838, 256.000],
  ["M9", 154.950, 294.000], ["M9", 154.950, 297.000], ["M9", 154.950, 300.000], ["M9", 154.950, 303.000], ["M9", 154.950, 306.000],
  ["M9", 149.394, 294.000], ["M9", 149.394, 297.000], ["M9", 149.394, 300.000], ["M9", 149.394, 303.000], ["M9", 149.394, 306.000],
  ["M9", 143.838, 294.000], ["M9", 143.838, 297.000], ["M9", 143.838, 300.000], ["M9", 143.838, 303.000], ["M9", 143.838, 306.000],
  ["M9", 204.954, 44.000], ["M9", 204.954, 47.000], ["M9", 204.954, 50.000], ["M9", 204.954, 53.000], ["M9", 204.954, 56.000],
  ["M9", 199.398, 44.000], ["M9", 199.398, 47.000], ["M9", 199.398, 50.000], ["M9", 199.398, 53.000], ["M9", 199.398, 56.000],
  ["M9", 193.842, 44.000], ["M9", 193.842, 47.000], ["M9", 193.842, 50.000], ["M9", 193.842, 53.000], ["M9", 193.842, 56.000],
  ["M9", 204.954, 94.000], ["M9", 204.954, 97.000], ["M9", 204.954, 100.000], ["M9", 204.954, 103.000], ["M9", 204.954, 106.000],
  ["M9", 199.398, 94.000], ["M9", 199.398, 97.000], ["M9", 199.398, 100.000], ["M9", 199.398, 103.000], ["M9", 199.398, 106.000],
  ["M9", 193.842, 94.000], ["M9", 193.842, 97.000], ["M9", 193.842, 100.000], ["M9", 193.842, 103.000], ["M9", 193.842, 106.000],
  ["M9", 204.954, 144.000], ["M9", 204.954, 147.000], ["M9", 204.954, 150.000], ["M9", 204.954, 153.000], ["M9", 204.954, 156.000],
  ["M9", 199.398, 144.000], ["M9", 199.398, 147.000], ["M9", 199.398, 150.000], ["M9", 199.398, 153.000], ["M9", 199.398, 156.000],
  ["M9", 193.842, 144.000], ["M9", 193.842, 147.000], ["M9", 193.842, 150.000], ["M9", 193.842, 153.000], ["M9", 193.842, 156.000],
  ["M9", 204.954, 194.000], ["M9", 204.954, 197.000], ["M9", 204.954, 200.000], ["M9", 204.954, 203.000], ["M9", 204.954, 206.000],
  ["M9", 199.398, 194.000], ["M9", 199.398, 197.000], ["M9", 199.398, 200.000], ["M9", 199.398, 203.000], ["M9", 199.398, 206.000],
  ["M9", 193.842, 194.000], ["M9", 193.842, 197.000], ["M9", 193.842, 200.000], ["M9", 193.842, 203.000], ["M9", 193.842, 206.000],
  ["M9", 204.954, 244.000], ["M9", 204.954, 247.000], ["M9", 204.954, 250.000], ["M9", 204.954, 253.000], ["M9", 204.954, 256.000],
  ["M9", 199.398, 244.000], ["M9", 199.398, 247.000], ["M9", 199.398, 250.000], ["M9", 199.398, 253.000], ["M9", 199.398, 256.000],
  ["M9", 193.842, 244.000], ["M9", 193.842, 247.000], ["M9", 193.842, 250.000], ["M9", 193.842, 253.000], ["M9", 193.842, 256.000],
  ["M9", 204.954, 294.000], ["M9", 204.954, 297.000], ["M9", 204.954, 300.000], ["M9", 204.954, 303.000], ["M9", 204.954, 306.000],
  ["M9", 199.398, 294.000], ["M9", 199.398, 297.000], ["M9", 199.398, 300.000], ["M9", 199.398, 303.000], ["M9", 199.398, 306.000],
  ["M9", 193.842, 294.000], ["M9", 193.842, 297.000], ["M9", 193.842, 300.000], ["M9", 193.842, 303.000], ["M9", 193.842, 306.000],
]
