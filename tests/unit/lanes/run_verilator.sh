#!/bin/sh
# Lane unit testbench under Verilator, with the library synchronizer and with the random-resolution model
set -e

build=${1:?usage: run_verilator.sh BUILD_FOLDER [SEEDS]}
seeds=${2:-4}
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

options="--binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module pcie_lanes_tb"

verilator $options -f tests/unit/lanes/pcie_lanes_tb.f rtl/lib/pcie_sync_bit.sv --Mdir "$build/library_sync" > "$build/library_sync.log"
verilator $options -f tests/unit/lanes/pcie_lanes_tb.f tests/unit/lanes/random_sync/pcie_sync_bit.sv --Mdir "$build/random_sync" > "$build/random_sync.log"

failed=0
"$build/library_sync/Vpcie_lanes_tb" > "$build/run_library.log" || failed=1
grep -q "^[0-9]* passed, 0 failed$" "$build/run_library.log" || failed=1
seed=1
while [ "$seed" -le "$seeds" ]; do
  "$build/random_sync/Vpcie_lanes_tb" "+verilator+seed+$seed" > "$build/run_random_$seed.log" || failed=1
  grep -q "^[0-9]* passed, 0 failed$" "$build/run_random_$seed.log" || failed=1
  seed=$((seed + 1))
done

grep -h "passed, .* failed" "$build"/run_*.log
exit $failed
