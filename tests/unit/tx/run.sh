#!/usr/bin/env bash
# Unit test of the transmit framer and arbiter in Verilator; pass a seed as the first argument
set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$(mktemp -d)}
seed=${1:-1}

mkdir -p "$build"
cd "$repo"
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-INITIALDLY \
  --top-module pcie_tx_tb -f tests/unit/tx/pcie_tx_tb.f -Mdir "$build" -o pcie_tx_tb > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }
"$build/pcie_tx_tb" +seed="$seed"
