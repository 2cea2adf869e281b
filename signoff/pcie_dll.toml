include = "signoff/pcie_dll.limits.toml"
design = "design.json"
patience = 4

# clk_cfg is clk_core divided by two in the chip clock generator, edge-aligned at the block's pins
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/synth/synth.v"
def = "build/final.def"
gds = "build/layout/results/asap7/pcie_dll/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

[power]
mode = "func"
workload = "test=workload"
