#!/bin/sh
# Proves a layout netlist equal to the RTL in functional mode (scan enable held low, scan outputs left out).
# Words: work folder (not a link), layout database, synthesis stages folder, RTL file list.
set -eu
work=$1
database=$2
stages=$3
file_list=$4
platform=$FLOW_HOME/platforms/asap7
libs=""
for lib in $(ls $platform/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_*.lib* | grep -v FAKE); do
  libs="$libs --lib $lib"
done

rm -rf "$work"
mkdir -p "$work/inputs"
sources=$(sed -e 's/#.*//' "$file_list" | grep -v '^ *$')

parameters=""
if [ -n "${LANE_DESKEW_DEPTH:-}" ]; then
  parameters="-G LANE_DESKEW_DEPTH=$LANE_DESKEW_DEPTH"
fi

gatesyn ref --top pcie_dll $parameters $libs --lib $platform/lib/NLDM/fakeram_256x64.lib --lib $platform/lib/NLDM/fakeram7_64x28.lib \
  --remove-port scan_out --findings "$work/inputs/ref.findings" -o "$work/inputs/ref.v" $sources \
  > "$work/ref.log" 2>&1

DATABASE=$database NETLIST=$work/inputs/layout.v REMOVE_PORTS="scan_out*" \
  /usr/local/bin/laypnr -exit scripts/write_netlist.tcl > "$work/netlist.log" 2>&1

cp -r "$stages" "$work/inputs/stages"
lib_list=$(ls $platform/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_*.lib* $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_64x28.lib | grep -v FAKE | sed "s/.*/'&'/" | paste -sd, -)
# The reference has x where a deskew FIFO of six entries is read past its end (ref.findings), so an x of the
# RTL may take any value. The resets are held for eight cycles of each clock before the comparison starts.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/layout.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'pcie_dll'
verilog_design2_top: 'pcie_dll'
liberty_files: [$lib_list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk_core', 'clk_cfg', 'pclk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_cfg_n: 0, rst_pclk_n: 0}
reset_cycles: 8
hints: ['inputs/stages']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
JOB
cd "$work"
eqcheck --config job.yaml > run.log 2>&1
