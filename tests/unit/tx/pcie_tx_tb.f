rtl/pcie_pkg.sv
rtl/tx/pcie_tx_pkg.sv
rtl/tx/pcie_dllp_tx.sv
rtl/tx/pcie_tx_arbiter.sv
rtl/tx/pcie_tx_framer.sv
rtl/tx/pcie_tx.sv
tests/unit/tx/pcie_tx_tb.sv
