#!/bin/sh
# The LTSSM without its one-cycle gate in the first cycle of a step must fail the training unit bench
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${1:-$ROOT/build/mutants/ltssm_step_gate}
SOURCE=rtl/train/pcie_ltssm.sv
ORIGINAL='  assign ready = guard_done && !fresh;'
MUTATED='  assign ready = guard_done;'
TEST_CHECK='check failed: TS1 in the first drain cycle'

fail() {
  echo "ltssm_step_gate: FAIL: $1"
  exit 1
}

# Prints the failed-check count of one copy, nothing if the bench gave no result line. The bench ends on
# "PASS tb_train" or on a fatal "FAIL tb_train: N checks failed"; the exit code of run.sh goes to $1.rc.
run_bench() {
  BUILD_DIR="$WORK/$1/build" sh "$WORK/$1/tests/unit/train/run.sh" > "$WORK/$1.log" 2>&1
  echo $? > "$WORK/$1.rc"
  sed -n -e 's/^PASS tb_train$/0/p' -e 's/.*FAIL tb_train: \([0-9][0-9]*\) checks failed$/\1/p' "$WORK/$1.log" |
    tail -n 1
}

mkdir -p "$WORK" || fail "cannot create $WORK"
for copy in plain mutant; do
  rm -rf "$WORK/$copy" "$WORK/$copy.log" "$WORK/$copy.rc"
  mkdir -p "$WORK/$copy/tests/unit" || fail "cannot create $WORK/$copy"
  cp -R "$ROOT/rtl" "$WORK/$copy/rtl" || fail "cannot copy rtl/"
  cp -R "$ROOT/tests/unit/train" "$WORK/$copy/tests/unit/train" || fail "cannot copy tests/unit/train/"
done

# mutation
found=$(grep -cxF "$ORIGINAL" "$ROOT/$SOURCE")
[ "$found" -eq 1 ] || fail "'$ORIGINAL' found $found times in $SOURCE, expected once"
grep -qxF "$MUTATED" "$ROOT/$SOURCE" && fail "$SOURCE already holds '$MUTATED'"
sed 's/^  assign ready = guard_done \&\& !fresh;$/  assign ready = guard_done;/' "$ROOT/$SOURCE" \
  > "$WORK/mutant/$SOURCE" || fail "sed failed on $SOURCE"
left=$(grep -cxF "$ORIGINAL" "$WORK/mutant/$SOURCE")
made=$(grep -cxF "$MUTATED" "$WORK/mutant/$SOURCE")
before=$(sed -n '$=' "$ROOT/$SOURCE")
after=$(sed -n '$=' "$WORK/mutant/$SOURCE")
if [ "$left" -ne 0 ] || [ "$made" -ne 1 ] || [ "$after" -ne "$before" ]; then
  fail "the gate line of $SOURCE was not replaced exactly once"
fi

# unmodified copy
failed=$(run_bench plain)
[ -n "$failed" ] || fail "the unmodified copy did not finish; see $WORK/plain.log"
[ "$failed" -eq 0 ] || fail "the unmodified copy fails $failed checks; see $WORK/plain.log"
[ "$(cat "$WORK/plain.rc")" -eq 0 ] || fail "the unmodified copy passes but run.sh exits $(cat "$WORK/plain.rc")"
echo "ltssm_step_gate: unmodified copy passes"

# mutated copy
failed=$(run_bench mutant)
[ -n "$failed" ] || fail "the mutated copy did not finish; see $WORK/mutant.log"
[ "$failed" -gt 0 ] || fail "the mutated copy passes every check, so the mutant survives"
grep -F 'check failed:' "$WORK/mutant.log"
grep -qF "$TEST_CHECK" "$WORK/mutant.log" || fail "the mutated copy fails, but not in the first-drain-cycle test"
echo "ltssm_step_gate: PASS (the mutated copy fails $failed checks)"
