#!/bin/bash
# Measures, on the RTL and the sign-off bench (every run of deep/design.json), where the LTSSM's one-cycle gate
# on received training-set flags in the first cycle of a step could decide anything: the beginnings of the L0
# steps that read the flags past the clear guard, and of those the ones with a flag up, and per entry into L0
# the cycles to the RUN step and to the end of the clear guard (ltssm_step_timing.svh). A run that does not pass or gives no figures fails
# the script; it asserts nothing about the figures, which it prints.
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${1:-$ROOT/build/mutants/ltssm_step_timing}
SOURCE=$ROOT/build/deep/src
JOBS=${JOBS:-4}

fail() {
  echo "ltssm_step_timing: FAIL: $1"
  exit 1
}

# Sums the summary lines of the run logs given; fails unless every log has one and ends in BENCH PASS
summarize() {
  python3 - "$@" <<'PY'
import re
import sys

line = re.compile(r"^STEP_TIMING entries (\d+) run (\d+) (\d+) guard (\d+) (\d+) guarded (\d+) steps (\d+) "
                  r"flagged (\d+)$")
if len(sys.argv) < 2:
    sys.exit("no run logs")
entries = steps = flagged = guarded = 0
run = [1 << 30, 0]
guard = [1 << 30, 0]
for name in sys.argv[1:]:
    text = open(name).read().splitlines()
    found = [line.match(t) for t in text if t.startswith("STEP_TIMING entries")]
    if len(found) != 1 or found[0] is None:
        sys.exit(f"{name}: no summary line or one that does not parse")
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        sys.exit(f"{name}: the run did not pass")
    e, r0, r1, g0, g1, gr, s, f = (int(x) for x in found[0].groups())
    guarded += gr
    entries += e
    steps += s
    flagged += f
    if e:
        run = [min(run[0], r0), max(run[1], r1)]
        guard = [min(guard[0], g0), max(guard[1], g1)]
if entries == 0:
    sys.exit("no entry into L0 in any run")
print(f"ltssm_step_timing: {len(sys.argv) - 1} runs, {entries} entries into L0: RUN after {run[0]} to {run[1]} "
      f"cycles, clear guard over after {guard[0]} to {guard[1]}, {guarded} entries with the guard over when RUN "
      f"begins; {steps} beginnings of RUN, DRAIN or PM past the guard, {flagged} of them with a training-set "
      f"flag up")
PY
}

[ -f "$SOURCE/rtl/files.f" ] || fail "$SOURCE is missing (make deep-sources)"
command -v verilator > /dev/null || fail "verilator is not on PATH"
mkdir -p "$WORK" || fail "cannot create $WORK"

# the summary must refuse a log without figures
: > "$WORK/empty.log"
if summarize "$WORK/empty.log" > /dev/null 2>&1; then
  fail "the summary accepts a log without figures"
fi

rm -rf "$WORK/src" "$WORK/obj" "$WORK/runs"
cp -R "$SOURCE" "$WORK/src" || fail "cannot copy $SOURCE"
cp "$ROOT/tests/mutants/ltssm_step_timing.svh" "$WORK/src/tb/" || fail "cannot copy the probe"
count=$(grep -c '^endmodule' "$WORK/src/tb/pcie_dll_tb.sv")
[ "$count" -eq 1 ] || fail "pcie_dll_tb.sv has $count endmodule lines, expected one"
sed -i 's/^endmodule/`include "ltssm_step_timing.svh"\nendmodule/' "$WORK/src/tb/pcie_dll_tb.sv"

python3 - "$ROOT/deep/design.json" "$WORK" <<'PY' || fail "cannot read deep/design.json"
import json
import sys

design = json.load(open(sys.argv[1]))
work = sys.argv[2]
with open(f"{work}/files.txt", "w") as out:
    for name in design["files"] + design["bench"]["files"]:
        out.write(name.replace("build/deep/src", f"{work}/src") + "\n")
period = design["clocks"][0]["period_ns"]
with open(f"{work}/plusargs.txt", "w") as out:
    for entry in design["bench"]["plusargs"]:
        out.write(f"{entry} +period_ns={period}\n")
PY

# Without optimisation, since the largest generated file takes very long at -O1
verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module pcie_dll_tb -I"$WORK/src/tb" -I"$WORK/src/tb/models" -I"$WORK/src/tb/partner" -Mdir "$WORK/obj" \
  -o bench $(cat "$WORK/files.txt") > "$WORK/build.log" 2>&1 || fail "the bench did not build; see $WORK/build.log"

mkdir -p "$WORK/runs"
index=0
while read -r args; do
  index=$((index + 1))
  (cd "$ROOT" && timeout 600 "$WORK/obj/bench" $args > "$WORK/runs/$index.log" 2>&1) &
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    sleep 1
  done
done < "$WORK/plusargs.txt"
wait
[ "$index" -gt 0 ] || fail "deep/design.json lists no bench runs"
summarize "$WORK"/runs/*.log || fail "see the run logs in $WORK/runs"
