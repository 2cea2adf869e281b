rtl/pcie_pkg.sv
rtl/lane/pcie_lane_pkg.sv
rtl/lib/pcie_clock_gate.sv
rtl/lib/pcie_reset_sync.sv
rtl/lane/pcie_lane_rx_decode.sv
rtl/lane/pcie_lane_os_detect.sv
rtl/lane/pcie_lane_rx_fifo.sv
rtl/lane/pcie_lane_tx.sv
rtl/lane/pcie_lane_column.sv
rtl/lane/pcie_lane_pclk_control.sv
rtl/lane/pcie_lane_deskew.sv
rtl/lane/pcie_lane_tx_write.sv
rtl/lane/pcie_lanes.sv
tests/unit/lanes/ICGx1_ASAP7_75t_R.sv
tests/unit/lanes/pcie_lanes_tb.sv
