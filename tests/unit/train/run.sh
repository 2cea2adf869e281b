#!/bin/sh
# Builds and runs the training unit testbench in the simulator; BUILD_DIR holds the build
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/unit_train}
mkdir -p "$BUILD_DIR"
verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  --top-module tb_train -Mdir "$BUILD_DIR" -o tb_train \
  "$ROOT/rtl/pcie_pkg.sv" \
  "$ROOT/rtl/train/pcie_train_pkg.sv" \
  "$ROOT/rtl/lib/pcie_sync_bit.sv" \
  "$ROOT/rtl/lib/pcie_reset_sync.sv" \
  "$ROOT/rtl/lib/pcie_clock_gate.sv" \
  "$ROOT/tests/unit/train/clock_gate_model.sv" \
  "$ROOT/rtl/train/pcie_tick.sv" \
  "$ROOT/rtl/train/pcie_ltssm.sv" \
  "$ROOT/rtl/train/pcie_os_gen.sv" \
  "$ROOT/rtl/train/pcie_pipe_ctrl_core.sv" \
  "$ROOT/rtl/train/pcie_pipe_ctrl_pclk.sv" \
  "$ROOT/rtl/train/pcie_event_counters.sv" \
  "$ROOT/rtl/cfg/pcie_cfg_regs.sv" \
  "$ROOT/tests/unit/train/tb_train.sv"
"$BUILD_DIR/tb_train" +verilator+error+limit+1000
