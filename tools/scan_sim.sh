#!/bin/sh
# Scan shift simulation of a layout database through every chain, in the simulator with the kit's cell models.
# Words: work folder, layout database.
set -eu
work=$1
database=$2
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$work"
mkdir -p "$work/cells"

# the kit models are RVT only; the LVT and SLVT cells behave alike under their own names
for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
  base=$(basename "$file" .v)
  cp "$file" "$work/cells/$base.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" > "$work/cells/${base}_lvt.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$file" > "$work/cells/${base}_slvt.v"
done

DATABASE=$database NETLIST=$work/layout.v /usr/local/bin/laypnr -exit scripts/write_netlist.tcl > "$work/netlist.log" 2>&1
# spare flops (spare_*) stay off the chains
flops=$(grep '^ *SDFHx[0-9]_ASAP7_75t_[A-Z]* ' "$work/layout.v" | grep -vc '^ *SDFHx[0-9]_ASAP7_75t_[A-Z]* spare_' || true)
spares=$(grep -c '^ *SDFHx[0-9]_ASAP7_75t_[A-Z]* spare_' "$work/layout.v" || true)
echo "scan flops: $flops, spare flops off the chains: $spares"

ls "$work"/cells/*.v > "$work/files.f"
echo tb/models/fakeram_256x64.sv >> "$work/files.f"
echo tb/models/fakeram7_64x28.sv >> "$work/files.f"
echo "$work/layout.v" >> "$work/files.f"
echo tests/scan/scan_shift_tb.sv >> "$work/files.f"
poppy sim -f "$work/files.f" --top scan_shift_tb -nospecify +scan_flops=$flops > "$work/sim.log" 2>&1 || true
grep -h "chain\|SCAN\|Error\|error" "$work/sim.log" | tail -30
grep -q "SCAN PASS" "$work/sim.log"
