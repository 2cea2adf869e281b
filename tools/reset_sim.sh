#!/bin/sh
# Four-state reset check in the simulator, on the RTL and on a netlist. Words: work folder, RTL file list,
# netlist (optional).
set -eu
work=$1
file_list=$2
netlist=${3:-}
rm -rf "$work"
mkdir -p "$work"
status=0

sed -e 's/#.*//' "$file_list" | grep -v '^ *$' > "$work/rtl.f"
cat >> "$work/rtl.f" <<LIST
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_64x28.sv
tests/reset/reset_xcheck_tb.sv
LIST
# at 32 and 2.5 GT/s
for half in 500 8000; do
  poppy sim -f "$work/rtl.f" --top reset_xcheck_tb +pclk_half_ps=$half > "$work/rtl_$half.log" 2>&1 || true
  echo "RTL, pclk half period $half ps:"
  grep -h "unknown\|RESET\|rror" "$work/rtl_$half.log" | head -20
  grep -q "RESET PASS" "$work/rtl_$half.log" || status=1
done

if [ -n "$netlist" ]; then
  models=$FLOW_HOME/platforms/asap7/verilog/stdcell
  mkdir -p "$work/cells"
  for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
    base=$(basename "$file" .v)
    cp "$file" "$work/cells/$base.v"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" > "$work/cells/${base}_lvt.v"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$file" > "$work/cells/${base}_slvt.v"
  done
  ls "$work"/cells/*.v > "$work/netlist.f"
  cat >> "$work/netlist.f" <<LIST
tb/models/fakeram_256x64.sv
tb/models/fakeram7_64x28.sv
$netlist
tests/reset/reset_xcheck_tb.sv
LIST
  for half in 500 8000; do
    poppy sim -f "$work/netlist.f" --top reset_xcheck_tb -nospecify +pclk_half_ps=$half > "$work/netlist_$half.log" 2>&1 || true
    echo "netlist, pclk half period $half ps:"
    grep -h "unknown\|RESET\|rror" "$work/netlist_$half.log" | head -20
    grep -q "RESET PASS" "$work/netlist_$half.log" || status=1
  done
fi
exit $status
