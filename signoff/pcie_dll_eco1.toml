# ECO 1 (release 1.1) on release 1.0's routed database
include = "signoff/pcie_dll.limits.toml"
design = "eco/design.json"
patience = 4

# clk_cfg is clk_core divided by two in the chip clock generator, edge-aligned at the block's pins
related_clocks = [["clk_core", "clk_cfg"]]

# release 1.0's sources with eco/*.patch applied (make eco-sources), the patched RTL's synthesis and the
# routed database after the ECO script (make eco)
[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/layout/6_final.def"
gds = "build/eco1/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco1/src/tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement, where each scan output becomes its chain's last flop gated by scan_en, which holds it at 0 in functional mode"

# Register-port bits that the register map leaves unused (doc/interface.rst, "Registers")
[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "registers are 32-bit words: byte address bits 1:0 select nothing"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has a writable field above bit 24"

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

# Clock-domain crossings between pclk and the core clocks (doc/plan.rst, "Clock domains"). Single-bit flags and
# toggles pass two-flop synchronizers. The multi-bit groups that also pass them are held stable around a
# handshake: the PIPE controls (held_*) from before request_toggle turns until acknowledge_toggle returns, the
# detection result until the acknowledge, the deskew boundary pointers from the seek until seek_ack, and the
# FIFO pointers are Gray coded, so one bit changes a cycle.
[[crossing]]
scheme = "synchroniser"
from = ["lanes.deskew.seek_request", "lanes.lane[*].column.os_detect.eieos_seen", "lanes.lane[*].column.os_detect.eios_seen", "lanes.lane[*].column.os_detect.idle_seen", "lanes.lane[*].column.os_detect.run_pad", "lanes.lane[*].column.os_detect.run_symbols", "lanes.lane[*].column.os_detect.run_ts2", "lanes.lane[*].column.os_detect.ts_inverted", "lanes.lane[*].column.os_detect.ts_seen", "lanes.lane[*].column.os_detect.ei_exit", "lanes.lane[*].column.rx_decode.rx_elec_idle_q", "lanes.lane[*].column.rx_decode.rx_valid_q", "lanes.lane[*].column.rx_fifo.boundary", "lanes.lane[*].column.rx_fifo.write_gray", "lanes.pclk_control.clear_ack", "lanes.pclk_control.seek_ack", "lanes.pclk_control.tx_read_gray", "lanes.tx_write_control.write_gray", "ltssm.ts_clear", "pipe_control.held_deemph", "pipe_control.held_detect", "pipe_control.held_polarity", "pipe_control.held_power_down", "pipe_control.held_rate", "pipe_control.request_toggle", "pipe_outputs.acknowledge_toggle", "pipe_outputs.detect_result"]
reason = "two-flop synchronizers: flags, toggles, Gray FIFO pointers, and multi-bit groups held stable around a request and acknowledge handshake"

[[crossing]]
scheme = "reset"
from = ["rst_pclk_n"]
to = ["pclk_reset_sync.meta"]
reason = "pclk reset, asserted and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_reset_sync.meta", "pipe_outputs.core_reset_sync.meta"]
reason = "core reset, through a two-flop synchronizer in clk_core and another in pclk"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["cfg_reset_sync.meta"]
reason = "configuration reset, through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["lanes.pclk_control.hold_q", "pclk_reset_sync.rst_out"]
reason = "the pclk side's reset and hold, each seen in clk_core only through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["lanes.lane[*].column.rx_fifo.storage[*].value"]
reason = "receive FIFO words, written in pclk and read in clk_core only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["lanes.lane[*].column.tx.storage[*].value"]
reason = "transmit FIFO words, written in clk_core and read in pclk only behind the synchronized Gray write pointer"

# What the ECO may change of release 1.0's final layout
[frozen]
start = "build/layout/results/asap7/pcie_dll/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_063131_", "_063132_", "_063133_", "_063134_", "_063135_", "_063136_", "_063137_", "_063138_", "_063139_",
  "_063140_", "_063141_", "_063142_", "_063143_", "_063144_", "_063145_", "_063146_", "_063147_", "_063148_",
  "_063149_", "_063150_", "_063151_", "_064956_", "_075199_", "_075200_", "_075201_", "_075202_", "_075203_",
  "_075204_", "_075205_", "_075206_", "_075207_", "_075208_", "_075209_", "_075210_", "_075211_", "_075212_",
  "_075213_", "_075214_", "_075215_", "_075216_", "_075217_", "_075218_", "_075884_", "_075885_", "_076040_",
  "_076059_", "_076148_", "_076163_", "_076425_", "_076426_", "_076427_", "_076494_", "_076495_", "_076496_",
  "_076557_", "_076558_", "_076559_", "_076560_", "_076561_", "_076562_", "_076563_", "_076564_", "_076565_",
  "_076566_", "_076567_", "_076568_", "_076569_", "_076570_", "_076571_", "_076572_", "_076573_", "_076574_",
  "_076575_", "_079394_", "_081059_", "_087172_", "_087190_", "_087191_", "_087192_", "_087193_", "_087194_",
  "_087195_", "_087196_", "_087197_", "_087198_", "_087199_", "_087200_", "_087201_", "_087202_", "_087203_",
  "_087234_", "_087235_", "_087236_", "_087237_", "_087238_", "_091306_", "_091307_", "_091308_", "_091363_",
  "_091364_", "_091365_", "_099231_", "_099232_", "_099233_", "_099234_", "_099235_", "_099365_", "_099366_",
  "rebuffer3581", "rebuffer4815", "rebuffer5600", "rebuffer6729", "rebuffer6822", "rebuffer7988",
  "rebuffer8017", "rebuffer8091", "rebuffer8092", "rebuffer8093", "remap7055", "remap7090",
  "receive.fc_rx.owed_*", "receive.fc_rx.started*"
]
reason = "the patch adds the owed-credit counters and the started-TLP register of pcie_fc_rx, which join the clock tree, and the rewired inputs of the receive buffer's reader, of receive.dl_init.state[0] and of receive.fc_rx.returned_open leave 120 gates without a load, which the ECO removes (build/eco1/layout/removed_cells.txt)"

# The bench's link-down test must catch a DL_Init that ignores the owed credits, as release 1.0's did
[[fault]]
patch = "tests/faults/eco1_owed_ignored.patch"
build = "make eco-sources"
fails = "bench"

# Bounds on the ECO's footprint, set from the patch: 55 new registers (40 owed-credit bits, 15 of the
# started-TLP register), the logic of the inputs that the patch changes in pcie_fc_rx, pcie_dl_init and the
# receive buffer's reader (about 400 gates in the edit list), and the gates that only their old logic used.
# No cell of release 1.0 moves.
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 900

# Views for chip integration: the abstract and the pin table are release 1.0's, the Liberty views the ECO's own
# (make eco-update-views)
[[rebuilt]]
committed = "views/pcie_dll.lef"
built = "build/eco1/views/pcie_dll.lef"

[[rebuilt]]
committed = "views/eco1/pcie_dll_*.lib"
built = "build/eco1/views/pcie_dll_*.lib"

[[rebuilt]]
committed = "doc/pins.rst"
built = "build/eco1/views/pins.rst"
