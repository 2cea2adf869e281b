#!/bin/sh
# Builds and runs the receive unit testbench in the simulator; BUILD_DIR holds the build
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/unit_rx}
mkdir -p "$BUILD_DIR"
cd "$ROOT"
verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal --top-module tb_rx -Mdir "$BUILD_DIR" -o tb_rx \
  -f tests/unit/rx/files.f
"$BUILD_DIR/tb_rx" | tee "$BUILD_DIR/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$BUILD_DIR/run.log"
