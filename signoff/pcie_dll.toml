include = "signoff/pcie_dll.limits.toml"
design = "design.json"
patience = 4

# clk_cfg is clk_core divided by two in the chip clock generator, edge-aligned at the block's pins
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/synth/synth.v"
def = "build/layout/results/asap7/pcie_dll/base/6_final.def"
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

# Budgets for ports that the specification budgets in the other mode only. Scan ports in func are idle
# behind scan_en and get 200 ps; functional ports in shift are held by the tester, with the scan ports' 40%.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = "pipe_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "tl_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
