include = "signoff/cse.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/cse_top.v"
def = "build/cse/final.def"
gds = "build/cse/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cse_func.sdc"]
vars = { CLK_PERIOD_PS = "980" }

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

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "the tester holds both resets inactive during a shift, and the chains pass through the synchronizer flops"

# Supply
# The chip above feeds each rail at bumps on a 50 um grid, the ground grid offset by half a pitch.
# Each bump is five points along its M9 strap, over its footprint.
[power]
sources.VDD = [
  ["M9", 22.160, 19.000], ["M9", 22.160, 22.000], ["M9", 22.160, 25.000], ["M9", 22.160, 28.000], ["M9", 22.160, 31.000],
  ["M9", 22.160, 69.000], ["M9", 22.160, 72.000], ["M9", 22.160, 75.000], ["M9", 22.160, 78.000], ["M9", 22.160, 81.000],
  ["M9", 22.160, 119.000], ["M9", 22.160, 122.000], ["M9", 22.160, 125.000], ["M9", 22.160, 128.000], ["M9", 22.160, 131.000],
  ["M9", 22.160, 169.000], ["M9", 22.160, 172.000], ["M9", 22.160, 175.000], ["M9", 22.160, 178.000], ["M9", 22.160, 181.000],
  ["M9", 22.160, 219.000], ["M9", 22.160, 222.000], ["M9", 22.160, 225.000], ["M9", 22.160, 228.000], ["M9", 22.160, 231.000],
  ["M9", 22.160, 269.000], ["M9", 22.160, 272.000], ["M9", 22.160, 275.000], ["M9", 22.160, 278.000], ["M9", 22.160, 281.000],
  ["M9", 72.160, 19.000], ["M9", 72.160, 22.000], ["M9", 72.160, 25.000], ["M9", 72.160, 28.000], ["M9", 72.160, 31.000],
  ["M9", 72.160, 69.000], ["M9", 72.160, 72.000], ["M9", 72.160, 75.000], ["M9", 72.160, 78.000], ["M9", 72.160, 81.000],
  ["M9", 72.160, 119.000], ["M9", 72.160, 122.000], ["M9", 72.160, 125.000], ["M9", 72.160, 128.000], ["M9", 72.160, 131.000],
  ["M9", 72.160, 169.000], ["M9", 72.160, 172.000], ["M9", 72.160, 175.000], ["M9", 72.160, 178.000], ["M9", 72.160, 181.000],
  ["M9", 72.160, 219.000], ["M9", 72.160, 222.000], ["M9", 72.160, 225.000], ["M9", 72.160, 228.000], ["M9", 72.160, 231.000],
  ["M9", 72.160, 269.000], ["M9", 72.160, 272.000], ["M9", 72.160, 275.000], ["M9", 72.160, 278.000], ["M9", 72.160, 281.000],
  ["M9", 122.160, 19.000], ["M9", 122.160, 22.000], ["M9", 122.160, 25.000], ["M9", 122.160, 28.000], ["M9", 122.160, 31.000],
  ["M9", 122.160, 69.000], ["M9", 122.160, 72.000], ["M9", 122.160, 75.000], ["M9", 122.160, 78.000], ["M9", 122.160, 81.000],
  ["M9", 122.160, 119.000], ["M9", 122.160, 122.000], ["M9", 122.160, 125.000], ["M9", 122.160, 128.000], ["M9", 122.160, 131.000],
  ["M9", 122.160, 169.000], ["M9", 122.160, 172.000], ["M9", 122.160, 175.000], ["M9", 122.160, 178.000], ["M9", 122.160, 181.000],
  ["M9", 122.160, 219.000], ["M9", 122.160, 222.000], ["M9", 122.160, 225.000], ["M9", 122.160, 228.000], ["M9", 122.160, 231.000],
  ["M9", 122.160, 269.000], ["M9", 122.160, 272.000], ["M9", 122.160, 275.000], ["M9", 122.160, 278.000], ["M9", 122.160, 281.000],
  ["M9", 172.160, 19.000], ["M9", 172.160, 22.000], ["M9", 172.160, 25.000], ["M9", 172.160, 28.000], ["M9", 172.160, 31.000],
  ["M9", 172.160, 69.000], ["M9", 172.160, 72.000], ["M9", 172.160, 75.000], ["M9", 172.160, 78.000], ["M9", 172.160, 81.000],
  ["M9", 172.160, 119.000], ["M9", 172.160, 122.000], ["M9", 172.160, 125.000], ["M9", 172.160, 128.000], ["M9", 172.160, 131.000],
  ["M9", 172.160, 169.000], ["M9", 172.160, 172.000], ["M9", 172.160, 175.000], ["M9", 172.160, 178.000], ["M9", 172.160, 181.000],
  ["M9", 172.160, 219.000], ["M9", 172.160, 222.000], ["M9", 172.160, 225.000], ["M9", 172.160, 228.000], ["M9", 172.160, 231.000],
  ["M9", 172.160, 269.000], ["M9", 172.160, 272.000], ["M9", 172.160, 275.000], ["M9", 172.160, 278.000], ["M9", 172.160, 281.000],
  ["M9", 222.160, 19.000], ["M9", 222.160, 22.000], ["M9", 222.160, 25.000], ["M9", 222.160, 28.000], ["M9", 222.160, 31.000],
  ["M9", 222.160, 69.000], ["M9", 222.160, 72.000], ["M9", 222.160, 75.000], ["M9", 222.160, 78.000], ["M9", 222.160, 81.000],
  ["M9", 222.160, 119.000], ["M9", 222.160, 122.000], ["M9", 222.160, 125.000], ["M9", 222.160, 128.000], ["M9", 222.160, 131.000],
  ["M9", 222.160, 169.000], ["M9", 222.160, 172.000], ["M9", 222.160, 175.000], ["M9", 222.160, 178.000], ["M9", 222.160, 181.000],
  ["M9", 222.160, 219.000], ["M9", 222.160, 222.000], ["M9", 222.160, 225.000], ["M9", 222.160, 228.000], ["M9", 222.160, 231.000],
  ["M9", 222.160, 269.000], ["M9", 222.160, 272.000], ["M9", 222.160, 275.000], ["M9", 222.160, 278.000], ["M9", 222.160, 281.000],
]
sources.VSS = [
  ["M9", 47.160, 44.000], ["M9", 47.160, 47.000], ["M9", 47.160, 50.000], ["M9", 47.160, 53.000], ["M9", 47.160, 56.000],
  ["M9", 47.160, 94.000], ["M9", 47.160, 97.000], ["M9", 47.160, 100.000], ["M9", 47.160, 103.000], ["M9", 47.160, 106.000],
  ["M9", 47.160, 144.000], ["M9", 47.160, 147.000], ["M9", 47.160, 150.000], ["M9", 47.160, 153.000], ["M9", 47.160, 156.000],
  ["M9", 47.160, 194.000], ["M9", 47.160, 197.000], ["M9", 47.160, 200.000], ["M9", 47.160, 203.000], ["M9", 47.160, 206.000],
  ["M9", 47.160, 244.000], ["M9", 47.160, 247.000], ["M9", 47.160, 250.000], ["M9", 47.160, 253.000], ["M9", 47.160, 256.000],
  ["M9", 47.160, 294.000], ["M9", 47.160, 297.000], ["M9", 47.160, 300.000], ["M9", 47.160, 303.000], ["M9", 47.160, 306.000],
  ["M9", 97.160, 44.000], ["M9", 97.160, 47.000], ["M9", 97.160, 50.000], ["M9", 97.160, 53.000], ["M9", 97.160, 56.000],
  ["M9", 97.160, 94.000], ["M9", 97.160, 97.000], ["M9", 97.160, 100.000], ["M9", 97.160, 103.000], ["M9", 97.160, 106.000],
  ["M9", 97.160, 144.000], ["M9", 97.160, 147.000], ["M9", 97.160, 150.000], ["M9", 97.160, 153.000], ["M9", 97.160, 156.000],
  ["M9", 97.160, 194.000], ["M9", 97.160, 197.000], ["M9", 97.160, 200.000], ["M9", 97.160, 203.000], ["M9", 97.160, 206.000],
  ["M9", 97.160, 244.000], ["M9", 97.160, 247.000], ["M9", 97.160, 250.000], ["M9", 97.160, 253.000], ["M9", 97.160, 256.000],
  ["M9", 97.160, 294.000], ["M9", 97.160, 297.000], ["M9", 97.160, 300.000], ["M9", 97.160, 303.000], ["M9", 97.160, 306.000],
  ["M9", 147.160, 44.000], ["M9", 147.160, 47.000], ["M9", 147.160, 50.000], ["M9", 147.160, 53.000], ["M9", 147.160, 56.000],
  ["M9", 147.160, 94.000], ["M9", 147.160, 97.000], ["M9", 147.160, 100.000], ["M9", 147.160, 103.000], ["M9", 147.160, 106.000],
  ["M9", 147.160, 144.000], ["M9", 147.160, 147.000], ["M9", 147.160, 150.000], ["M9", 147.160, 153.000], ["M9", 147.160, 156.000],
  ["M9", 147.160, 194.000], ["M9", 147.160, 197.000], ["M9", 147.160, 200.000], ["M9", 147.160, 203.000], ["M9", 147.160, 206.000],
  ["M9", 147.160, 244.000], ["M9", 147.160, 247.000], ["M9", 147.160, 250.000], ["M9", 147.160, 253.000], ["M9", 147.160, 256.000],
  ["M9", 147.160, 294.000], ["M9", 147.160, 297.000], ["M9", 147.160, 300.000], ["M9", 147.160, 303.000], ["M9", 147.160, 306.000],
  ["M9", 197.160, 44.000], ["M9", 197.160, 47.000], ["M9", 197.160, 50.000], ["M9", 197.160, 53.000], ["M9", 197.160, 56.000],
  ["M9", 197.160, 94.000], ["M9", 197.160, 97.000], ["M9", 197.160, 100.000], ["M9", 197.160, 103.000], ["M9", 197.160, 106.000],
  ["M9", 197.160, 144.000], ["M9", 197.160, 147.000], ["M9", 197.160, 150.000], ["M9", 197.160, 153.000], ["M9", 197.160, 156.000],
  ["M9", 197.160, 194.000], ["M9", 197.160, 197.000], ["M9", 197.160, 200.000], ["M9", 197.160, 203.000], ["M9", 197.160, 206.000],
  ["M9", 197.160, 244.000], ["M9", 197.160, 247.000], ["M9", 197.160, 250.000], ["M9", 197.160, 253.000], ["M9", 197.160, 256.000],
  ["M9", 197.160, 294.000], ["M9", 197.160, 297.000], ["M9", 197.160, 300.000], ["M9", 197.160, 303.000], ["M9", 197.160, 306.000],
]
