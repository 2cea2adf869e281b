#!/bin/bash
# The bench runs added with a release's mends: each must fail on the RTL of the release before it (2.0, 2.1 or 2.2)
# with its own error, and pass on release 2.3's. Both copies take release 2.3's testbench. With NOW=1.2 the mended
# copy is release 1.2's (make r12-sources) and both copies take release 1.2's testbench, release 2.3's with
# r12/tb.patch; the release before is then 1.1 (or 1.0).
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${1:?usage: before_after.sh WORK RUNS BEFORE [--bad]}
RUNS=${2:?usage: before_after.sh WORK RUNS BEFORE [--bad]}
BEFORE=${3:?usage: before_after.sh WORK RUNS BEFORE [--bad]}
BAD=${4:-}
NOW=${NOW:-2.3}
case "$NOW" in
  2.3) SOURCE=$ROOT/build/deep/src; DESIGN=$ROOT/deep/design.json; PREFIX=build/deep/src; NOW_TB="" ;;
  1.2) SOURCE=$ROOT/build/r12/src; DESIGN=$ROOT/r12/design.json; PREFIX=build/r12/src; NOW_TB="r12/tb.patch" ;;
  *) echo "before_after: FAIL: no release $NOW to compare with"; exit 1 ;;
esac
JOBS=${JOBS:-4}

fail() {
  echo "before_after: FAIL: $1"
  exit 1
}

[ -f "$SOURCE/rtl/files.f" ] || fail "$SOURCE is missing (make deep-sources or make r12-sources)"
[ -f "$RUNS" ] || fail "$RUNS is missing"
command -v verilator > /dev/null || fail "verilator is not on PATH"

# an earlier release's RTL with release $NOW's testbench
prepare() {
  copy=$1
  shift
  rm -rf "$WORK/$copy"
  mkdir -p "$WORK/$copy"
  cp -r "$ROOT/rtl" "$ROOT/tb" "$WORK/$copy/"
  for patch in "$@"; do
    patch -p1 -s -N -d "$WORK/$copy" < "$ROOT/$patch" > "$WORK/$copy/patch.log" 2>&1 || return 1
  done
}

file_list() {
  python3 - "$DESIGN" "$1" "$PREFIX" > "$1/files.txt" <<'PY' || return 1
import json
import sys

design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(name.replace(sys.argv[3], sys.argv[2]))
PY
}

# Without optimisation, since the largest generated file takes very long at -O1
build() {
  src=$1
  verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module pcie_dll_tb -I"$src/tb" -I"$src/tb/models" -I"$src/tb/partner" -Mdir "$src/obj" -o bench \
    $(cat "$src/files.txt") > "$src/build.log" 2>&1 || echo "build failed" > "$src/build.failed"
}

mkdir -p "$WORK" || fail "cannot create $WORK"
# in the order that make deep-sources applies them: release 1.1's, release $BEFORE's, then the later RTL patches
release_patches="$(cd "$ROOT" && ls eco/*.patch | sort) $(cd "$ROOT" && ls deep/*.patch | sort)"
case "$BEFORE" in
  # releases 1.0 and 1.1 with the derivative's testbench, to show which defects they keep
  1.0) release_patches="eco/eco1_tb.patch deep/deep_tb.patch" ;;
  1.1) release_patches="$(cd "$ROOT" && ls eco/*.patch | sort) deep/deep_tb.patch" ;;
  2.0) ;;
  2.1) release_patches="$release_patches deep/r21/rtl.patch" ;;
  2.2) release_patches="$release_patches deep/r21/rtl.patch deep/r22/rtl.patch" ;;
  *) fail "no release $BEFORE" ;;
esac
case "$NOW:$BEFORE" in
  2.3:*|1.2:1.0|1.2:1.1) ;;
  *) fail "release $NOW is not compared with release $BEFORE" ;;
esac
testbench_patches="deep/r21/tb.patch deep/r22/tb.patch deep/r23/tb.patch $NOW_TB"
# shellcheck disable=SC2086
prepare release $release_patches $testbench_patches || fail "release $BEFORE's patches and the testbench patches do not apply"
if [ "$BAD" = "--bad" ]; then
  # the check must fail when the mended copy lacks the mends
  # shellcheck disable=SC2086
  prepare mended $release_patches $testbench_patches || fail "the patches do not apply"
else
  rm -rf "$WORK/mended"
  mkdir -p "$WORK/mended"
  cp -r "$SOURCE/rtl" "$SOURCE/tb" "$WORK/mended/"
fi
file_list "$WORK/release" || fail "no file list for release $BEFORE"
file_list "$WORK/mended" || fail "no file list for release $NOW"

build "$WORK/release" &
release_job=$!
build "$WORK/mended" &
mended_job=$!
wait $release_job
wait $mended_job
[ -f "$WORK/release/build.failed" ] && fail "the bench on release $BEFORE did not build ($WORK/release/build.log)"
[ -f "$WORK/mended/build.failed" ] && fail "the bench on release $NOW did not build ($WORK/mended/build.log)"

# one line a run: plusargs | error expected on release $BEFORE
index=0
sed -e 's/#.*//' -e '/^ *$/d' "$RUNS" > "$WORK/runs.txt"
[ -s "$WORK/runs.txt" ] || fail "no runs listed in $RUNS"
while IFS='|' read -r plusargs pattern; do
  index=$((index + 1))
  echo "$index|$plusargs|$pattern"
done < "$WORK/runs.txt" > "$WORK/jobs.txt"

run_one() {
  index=${1%%|*}
  rest=${1#*|}
  plusargs=${rest%%|*}
  plusargs=${plusargs#MISS }
  for copy in release mended; do
    # shellcheck disable=SC2086
    timeout 900 "$WORK/$copy/obj/bench" +verilator+seed+1 $plusargs +period_ns=0.94118 > "$WORK/$copy/run_$index.log" 2>&1
  done
}
while read -r job; do
  run_one "$job" &
  while [ "$(jobs -r | wc -l)" -ge "$JOBS" ]; do sleep 1; done
done < "$WORK/jobs.txt"
wait

# the figure of a FIGURE line, or empty
figure_of() {
  grep -m 1 "^FIGURE $1 " "$2" | awk '{print $3}'
}

# 0 when the figure meets the bound
meets() {
  [ -n "$1" ] && awk -v value="$1" -v bound="$2" 'BEGIN { exit !(value >= bound) }'
}

status=0
while IFS='|' read -r index plusargs pattern; do
  pattern=$(echo "$pattern" | sed -e 's/^ *//' -e 's/ *$//')
  miss=0
  case "$plusargs" in
    MISS*) miss=1; plusargs=${plusargs#MISS } ;;
  esac
  mended_log=$WORK/mended/run_$index.log
  release_log=$WORK/release/run_$index.log
  mended_end=$(grep -E -m 1 "^BENCH (PASS|FAIL)" "$mended_log")
  release_end=$(grep -E -m 1 "^BENCH (PASS|FAIL)" "$release_log")
  case "$pattern" in
    FIGURE*)
      # FIGURE name >= bound: the bound is met on release $NOW and missed on release $BEFORE
      set -- $pattern
      name=$2
      bound=$4
      mended_value=$(figure_of "$name" "$mended_log")
      release_value=$(figure_of "$name" "$release_log")
      if [ "$mended_end" != "BENCH PASS" ]; then
        echo "before_after: run $index ($plusargs) ends with '$mended_end' on release $NOW ($mended_log)"
        status=1
      elif [ -z "$mended_value" ] || [ -z "$release_value" ]; then
        echo "before_after: run $index ($plusargs) printed no FIGURE $name (release $NOW '$mended_value', release $BEFORE '$release_value')"
        status=1
      elif meets "$release_value" "$bound"; then
        echo "before_after: run $index ($plusargs) gives $name $release_value on release $BEFORE, so it misses the fault"
        status=1
      elif [ $miss -eq 1 ]; then
        if meets "$mended_value" "$bound"; then
          echo "before_after: run $index ($plusargs) now meets $name >= $bound ($mended_value), so its listing as a miss must go"
          status=1
        else
          echo "before_after: run $index ($plusargs) is a listed miss: $name $mended_value on release $NOW, $release_value on release $BEFORE, bound $bound"
        fi
      elif ! meets "$mended_value" "$bound"; then
        echo "before_after: run $index ($plusargs) gives $name $mended_value on release $NOW, bound $bound"
        status=1
      else
        echo "before_after: run $index ($plusargs) gives $name $mended_value on release $NOW and $release_value on release $BEFORE, bound $bound"
      fi
      ;;
    *)
      if [ "$mended_end" != "BENCH PASS" ]; then
        echo "before_after: run $index ($plusargs) ends with '$mended_end' on release $NOW ($mended_log)"
        status=1
      elif [ "$release_end" != "BENCH FAIL" ]; then
        echo "before_after: run $index ($plusargs) ends with '$release_end' on release $BEFORE, so it misses the fault"
        status=1
      elif ! grep -q "ERROR.*$pattern" "$release_log"; then
        echo "before_after: run $index ($plusargs) fails on release $BEFORE for another reason: $(grep -m 1 ERROR "$release_log")"
        status=1
      else
        echo "before_after: run $index ($plusargs) passes on release $NOW and fails on release $BEFORE: $(grep -m 1 "ERROR.*$pattern" "$release_log")"
      fi
      ;;
  esac
done < "$WORK/jobs.txt"
[ $status -eq 0 ] || fail "see above"
echo "before_after: PASS, $(wc -l < "$WORK/jobs.txt") runs"
