rtl/pcie_pkg.sv
rtl/rx/pcie_rx_pkg.sv
rtl/lib/pcie_clock_gate.sv
rtl/lib/pcie_sram_256x64.sv
rtl/lib/pcie_sram_64x28.sv
tests/unit/rx/ICGx1_ASAP7_75t_R.sv
tests/unit/rx/fakeram_256x64.sv
tests/unit/rx/fakeram7_64x28.sv
rtl/rx/pcie_rx_deframer.sv
rtl/rx/pcie_rx_lcrc_check.sv
rtl/rx/pcie_rx_buffer.sv
rtl/rx/pcie_dl_rx.sv
rtl/rx/pcie_dllp_rx.sv
rtl/rx/pcie_fc_rx.sv
rtl/rx/pcie_dl_init.sv
rtl/rx/pcie_rx.sv
tests/unit/rx/tb_rx.sv
