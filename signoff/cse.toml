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
