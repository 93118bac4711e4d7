#!/usr/bin/env bash
# Runs one mutant proof: writes the mutated RTL from the RTL text, then SymbiYosys on the
# harness's miter. EXPECT is "proved" for a mutant that no port can see, or "visible" for a
# mutant that the harness must show with a counterexample. Anything else, a time-out or an
# undecided or crashed run included, fails.
# Usage: formal/run_proof.sh ROOT HARNESS MUTANT EXPECT WORK_DIR [TIMEOUT_SECONDS]
set -uo pipefail
ROOT=$(cd "${1:?repository root}" && pwd)
HARNESS=${2:?harness: axi_read, channel or sizer}
MUTANT=${3:?mutant name from formal/mutate.py}
EXPECT=${4:?proved or visible}
WORK=${5:?work folder}
LIMIT=${6:-1800}
NAME="$HARNESS.$MUTANT"

report() {
  echo "$1 $NAME: $2"
  [ "$1" = PASS ]
  exit $?
}

case "$EXPECT" in
  proved|visible) ;;
  *) report FAIL "unknown expectation '$EXPECT'" ;;
esac
[ -f "$ROOT/formal/$HARNESS.sby" ] || report FAIL "no harness formal/$HARNESS.sby"
for tool in python3 yosys sby yosys-abc; do
  command -v "$tool" > /dev/null || report FAIL "missing tool $tool"
done

rm -rf "$WORK"
mkdir -p "$WORK"
# SymbiYosys runs inside the work folder, so the mutant's path must not be relative.
WORK=$(cd "$WORK" && pwd)
python3 "$ROOT/formal/mutate.py" "$ROOT" "$MUTANT" "$WORK/mutant.sv" > "$WORK/mutate.log" 2>&1 \
  || report FAIL "mutated RTL not written ($(tail -n 1 "$WORK/mutate.log"))"
sed -e "s#@ROOT@#$ROOT#g" -e "s#@MUTANT@#$WORK/mutant.sv#g" "$ROOT/formal/$HARNESS.sby" > "$WORK/$HARNESS.sby"

# run_task TASK: SymbiYosys on one task of the harness, leaving its last status line in result
run_task() {
  local start
  start=$(date +%s)
  (cd "$WORK" && timeout "$LIMIT" sby -f "$HARNESS.sby" "$1") > "$WORK/$1.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  result=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$WORK/$1.log" | tail -n 1)
}

# Proved: the prove task's PASS, from a proof engine (k-induction or PDR).
run_task prove
if [ "$EXPECT" = proved ]; then
  if [ $status -eq 0 ] && [ "$result" = "DONE (PASS, rc=0)" ]; then
    report PASS "proved, no port can see the mutant (${seconds} s)"
  fi
  report FAIL "not proved: ${result:-no result, exit status $status} after ${seconds} s ($WORK/prove.log)"
fi

# Visible: the prove task must not pass, and a counterexample trace must show a failed assertion.
if [ "$result" = "DONE (PASS, rc=0)" ]; then
  report FAIL "proved although the mutant is visible ($WORK/prove.log)"
fi
proof_result=${result:-no result, exit status $status}
if [ "$result" != "DONE (FAIL, rc=2)" ]; then
  run_task bmc
  [ "$result" = "DONE (FAIL, rc=2)" ] || report FAIL "no counterexample: ${result:-no result, exit status $status} after ${seconds} s ($WORK/bmc.log)"
  log="$WORK/bmc.log"
else
  log="$WORK/prove.log"
fi
grep -q 'counterexample trace' "$log" || report FAIL "no counterexample trace in $log"
report PASS "proof fails ($proof_result), counterexample: $(grep -m1 -o 'failed assertion.*' "$log")"
