# Release 1.2, release 1.1 with the RTL mends of releases 2.1 to 2.3, laid out again on release 1.0's outline
include = "signoff/pcie_dll.limits.toml"
design = "r12/design.json"
patience = 4

# clk_cfg is clk_core divided by two in the chip clock generator, edge-aligned at the block's pins
related_clocks = [["clk_core", "clk_cfg"]]

# release 1.1's sources with the mends applied (make r12-sources), their synthesis and the routed database
# (make r12-finish)
[files]
synth = "build/r12/synth/synth.v"
def = "build/r12/layout/results/asap7/pcie_dll/base/6_final.def"
gds = "build/r12/layout/results/asap7/pcie_dll/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/r12/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/r12/src/tb/models/fakeram7_64x28.sv"]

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

# back-to-back TLPs of each length from 3 to 33 DW at 32 GT/s, the worst ratio to what one beat a cycle gives
[[goal]]
figure = "bench_tx_short_ratio_pct"
min = 99

[[goal]]
figure = "bench_rx_short_ratio_pct"
min = 99

# NAK DLLP to the first replayed beat, in core cycles
[[goal]]
figure = "bench_nak_replay_cycles"
max = 13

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

# Clock-domain crossings between pclk and the core clocks (doc/plan.rst, "Clocks, resets and modes"). Single-bit flags and
# toggles pass two-flop synchronizers. The multi-bit groups that also pass them are held stable around a
# handshake: the PIPE controls (held_*) from before request_toggle turns until acknowledge_toggle returns, the
# detection result until the acknowledge, the deskew boundary pointers from the seek until seek_ack, and the
# FIFO pointers are Gray coded, so one bit changes a cycle. The training-set fields (seen_*) follow the current
# run of identical sets only while their flag is low, so they hold for at least a set before the flag rises; a
# newer run replaces them three pclk cycles after the flag has fallen and three before it rises again.
[[crossing]]
scheme = "synchroniser"
from = ["lanes.deskew.seek_request", "lanes.lane[*].column.os_detect.eieos_seen", "lanes.lane[*].column.os_detect.eios_seen", "lanes.lane[*].column.os_detect.idle_seen", "lanes.lane[*].column.os_detect.seen_pad", "lanes.lane[*].column.os_detect.seen_symbols", "lanes.lane[*].column.os_detect.seen_ts2", "lanes.lane[*].column.os_detect.ts_inverted", "lanes.lane[*].column.os_detect.ts_seen", "lanes.lane[*].column.os_detect.ei_exit", "lanes.lane[*].column.rx_decode.rx_elec_idle_q", "lanes.lane[*].column.rx_decode.rx_valid_q", "lanes.lane[*].column.rx_fifo.boundary", "lanes.lane[*].column.rx_fifo.write_gray", "lanes.pclk_control.clear_ack", "lanes.pclk_control.seek_ack", "lanes.pclk_control.tx_read_gray", "lanes.tx_write_control.write_gray", "ltssm.ts_clear", "pipe_control.held_deemph", "pipe_control.held_detect", "pipe_control.held_polarity", "pipe_control.held_power_down", "pipe_control.held_rate", "pipe_control.request_toggle", "lanes.pclk_control.tx_hold_q", "pipe_outputs.acknowledge_toggle", "pipe_outputs.detect_result", "pipe_outputs.taken_toggle", "pipe_outputs.tx_hold"]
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

# The bench's link-down test must catch a DL_Init that ignores the owed credits, as release 1.0's did
[[fault]]
patch = "tests/faults/eco1_owed_ignored.patch"
build = "make r12-sources"
fails = "bench"

# The floorplan check must count a functional flop taken off its chain
[[fault]]
name = "r12_unchained_flop"
build = "make plant-fault SCRIPT=tests/faults/unchained_flop.tcl DATABASE=build/r12/layout/results/asap7/pcie_dll/base/3_place.odb"
command = "make r12-check-floorplan"
says = "scan flops"
needs = ["build/r12/synth/synth.v", "build/r12/layout/results/asap7/pcie_dll/base/3_place.odb"]

# Views for chip integration, release 1.2's own (make r12-update-views)
[[rebuilt]]
committed = "views/r12/pcie_dll.lef"
built = "build/r12/views/pcie_dll.lef"

[[rebuilt]]
committed = "views/r12/pcie_dll_*.lib"
built = "build/r12/views/pcie_dll_*.lib"

[[rebuilt]]
committed = "doc/pins_r12.rst"
built = "build/r12/views/pins.rst"
