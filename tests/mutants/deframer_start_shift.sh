#!/bin/sh
# Mutant 20 of the sign-off draw (deframer start_shift) must fail the receive unit bench
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${1:-$ROOT/build/mutants/deframer_start_shift}
SOURCE=rtl/rx/pcie_rx_deframer.sv
INSERTED='          start_shift[1] = !start_shift[1];'

fail() {
  echo "deframer_start_shift: FAIL: $1"
  exit 1
}

run_bench() {
  BUILD_DIR="$WORK/$1/build" sh "$WORK/$1/tests/unit/rx/run.sh" > "$WORK/$1.log" 2>&1
  sed -n 's/^[0-9][0-9]* passed, \([0-9][0-9]*\) failed$/\1/p' "$WORK/$1/build/run.log" 2>/dev/null | tail -n 1
}

mkdir -p "$WORK" || fail "cannot create $WORK"
for copy in plain mutant; do
  rm -rf "$WORK/$copy" "$WORK/$copy.log"
  mkdir -p "$WORK/$copy/tests/unit" || fail "cannot create $WORK/$copy"
  cp -R "$ROOT/rtl" "$WORK/$copy/rtl" || fail "cannot copy rtl/"
  cp -R "$ROOT/tests/unit/rx" "$WORK/$copy/tests/unit/rx" || fail "cannot copy tests/unit/rx/"
done

if grep -qF "$INSERTED" "$ROOT/$SOURCE"; then
  fail "$SOURCE already holds the mutated line"
fi
sed '/^        if (!stopped) begin$/{
N
s/^\(        if (!stopped) begin\n          if (rx_beat_error) begin\)$/        if (stopped \&\& i == 3) begin\
          start_shift[1] = !start_shift[1];\
        end\
\1/
}' "$ROOT/$SOURCE" > "$WORK/mutant/$SOURCE" || fail "sed failed on $SOURCE"
count=$(grep -cF "$INSERTED" "$WORK/mutant/$SOURCE")
before=$(sed -n '$=' "$ROOT/$SOURCE")
after=$(sed -n '$=' "$WORK/mutant/$SOURCE")
if [ "$count" -ne 1 ] || [ "$after" -ne $((before + 3)) ]; then
  fail "'if (!stopped) begin' over 'if (rx_beat_error) begin' not found once in $SOURCE"
fi

failed=$(run_bench plain)
[ -n "$failed" ] || fail "the unmodified copy did not finish; see $WORK/plain.log"
[ "$failed" -eq 0 ] || fail "the unmodified copy fails $failed checks; see $WORK/plain.log"
echo "deframer_start_shift: unmodified copy passes"

failed=$(run_bench mutant)
[ -n "$failed" ] || fail "the mutated copy did not finish; see $WORK/mutant.log"
[ "$failed" -gt 0 ] || fail "the mutated copy passes every check, so the mutant survives"
grep '^FAIL' "$WORK/mutant/build/run.log"
echo "deframer_start_shift: PASS (the mutated copy fails $failed checks)"
