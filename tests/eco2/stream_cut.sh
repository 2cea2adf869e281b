#!/bin/sh
# ECO 2 candidate: the stricter lane_stop run fails on release 2.0 and passes with the fix
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${1:?usage: stream_cut.sh WORK [--bad]}
BAD=${2:-}
SOURCE=$ROOT/build/deep/src
RTL_FIX=$ROOT/deep/eco2/eco2_rtl.patch
TB_CHECK=$ROOT/deep/eco2/eco2_tb.patch

fail() {
  echo "stream_cut: FAIL: $1"
  exit 1
}

[ -f "$SOURCE/rtl/files.f" ] || fail "$SOURCE is missing (make deep-sources)"
[ -f "$RTL_FIX" ] && [ -f "$TB_CHECK" ] || fail "the patches of deep/eco2 are missing"
command -v verilator > /dev/null || fail "verilator is not on PATH"

# copy of the release 2.0 sources with the named patches, and its bench
prepare() {
  copy=$1
  shift
  rm -rf "$WORK/$copy"
  mkdir -p "$WORK/$copy"
  cp -r "$SOURCE/rtl" "$SOURCE/tb" "$WORK/$copy/"
  for patch in "$@"; do
    patch -p1 -s -N -d "$WORK/$copy" < "$patch" > "$WORK/$copy/patch.log" 2>&1 || return 1
  done
  python3 - "$ROOT/deep/design.json" "$WORK/$copy" > "$WORK/$copy/files.txt" <<'EOF' || return 1
import json
import sys

design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(name.replace("build/deep/src", sys.argv[2]))
EOF
}

# Without optimisation, since the largest generated file had not compiled after 20 minutes at -O1
build_and_run() {
  copy=$1
  src=$WORK/$copy
  verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module pcie_dll_tb \
    -I"$src/tb" -I"$src/tb/models" -I"$src/tb/partner" -Mdir "$src/obj" -o bench \
    $(cat "$src/files.txt") > "$src/build.log" 2>&1 || { echo "build failed" > "$src/run.log"; return; }
  "$src/obj/bench" +verilator+seed+1 +test=short_tlps,lane_stop +period_ns=0.94118 > "$src/run.log" 2>&1
}

mkdir -p "$WORK" || fail "cannot create $WORK"
prepare release "$TB_CHECK" || fail "the testbench patch does not apply to release 2.0"
if [ "$BAD" = "--bad" ]; then
  # the check must fail when the fixed copy lacks the fix
  prepare fixed "$TB_CHECK" || fail "the testbench patch does not apply"
else
  prepare fixed "$RTL_FIX" "$TB_CHECK" || fail "the patches do not apply to release 2.0"
fi

build_and_run release &
release_job=$!
build_and_run fixed &
fixed_job=$!
wait $release_job
wait $fixed_job

release_end=$(grep -E -m 1 "^BENCH (PASS|FAIL)" "$WORK/release/run.log")
fixed_end=$(grep -E -m 1 "^BENCH (PASS|FAIL)" "$WORK/fixed/run.log")
release_fail=$(grep -m 1 "ERROR\|BENCH FAIL" "$WORK/release/run.log")

[ "$fixed_end" = "BENCH PASS" ] || fail "with the fix the lane_stop run ends with '$fixed_end' ($WORK/fixed/run.log)"
case "$release_end" in
  "BENCH FAIL"*) ;;
  *) fail "release 2.0 no longer fails the lane_stop check: '$release_end' ($WORK/release/run.log)" ;;
esac
grep -q "ERROR .*\(took the link out of L0\|LCRC errors\|on its replay timer\)" "$WORK/release/run.log" ||
  fail "release 2.0 fails the lane_stop run for another reason: '$release_fail'"

echo "stream_cut: release 2.0 fails the stricter lane_stop run, a listed miss: $(grep -m 1 "ERROR .*\(took the link out of L0\|LCRC errors\|on its replay timer\)" "$WORK/release/run.log")"
echo "stream_cut: with the ECO 2 candidate the run passes"
echo "stream_cut: PASS"
