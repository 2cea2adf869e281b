rtl/pcie_pkg.sv
rtl/lib/pcie_clock_gate.sv
rtl/lib/pcie_sram_256x64.sv
rtl/lib/pcie_sram_64x28.sv
rtl/dltx/pcie_dl_intake.sv
rtl/dltx/pcie_replay_buffer.sv
rtl/dltx/pcie_replay_ctrl.sv
rtl/dltx/pcie_fc_tx.sv
rtl/dltx/pcie_dltx.sv
tests/unit/dltx/fakeram_256x64.sv
tests/unit/dltx/fakeram7_64x28.sv
tests/unit/dltx/icg_model.sv
tests/unit/dltx/tb_dltx.sv
