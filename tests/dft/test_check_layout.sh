#!/usr/bin/env bash
# Negative tests of scripts/check_layout.py: the check must pass on the given database (one after
# the clock tree) and fail the matching rule on each broken copy.
# Usage: tests/dft/test_check_layout.sh DATABASE.odb WORK_DIR
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
DATABASE=${1:?database}
WORK=${2:?work folder}
passed=0
failed=0
rm -rf "$WORK"
mkdir -p "$WORK"

check() {
  openroad -no_init -threads 1 -exit -python "$ROOT/scripts/check_layout.py" "$1" > "$2" 2>&1
}

# expect CASE RULE EXPECTED: break a copy with CASE, then RULE's line must read EXPECTED and the exit status follow it
expect() {
  local case=$1 rule=$2 expected=$3 status
  if ! openroad -no_init -threads 1 -exit -python "$ROOT/tests/dft/break_layout.py" "$case" "$DATABASE" "$WORK/$case.odb" \
      > "$WORK/break_$case.log" 2>&1 || [ ! -f "$WORK/$case.odb" ]; then
    echo "FAIL $case: no broken database ($WORK/break_$case.log)"; failed=$((failed + 1)); return
  fi
  check "$WORK/$case.odb" "$WORK/check_$case.log"
  status=$?
  if grep -q "^$expected $rule:" "$WORK/check_$case.log" && { [ "$expected" = PASS ] || [ $status -ne 0 ]; }; then
    echo "PASS $case: $(grep "^$expected $rule:" "$WORK/check_$case.log")"; passed=$((passed + 1))
  else
    echo "FAIL $case: expected '$expected $rule' and a matching exit status, got $status ($WORK/check_$case.log)"
    failed=$((failed + 1))
  fi
}

if check "$DATABASE" "$WORK/check_start.log"; then
  echo "PASS starting database passes every rule"; passed=$((passed + 1))
else
  echo "FAIL starting database $DATABASE does not pass ($WORK/check_start.log)"; cat "$WORK/check_start.log" | grep -E '^(PASS|FAIL)'
  failed=$((failed + 1))
fi
if check "$WORK/no_such.odb" "$WORK/check_missing.log"; then
  echo "FAIL a missing database passed"; failed=$((failed + 1))
else
  echo "PASS a missing database fails"; passed=$((passed + 1))
fi
expect trunk_metal4 "clock trunk layers" PASS
expect trunk_metal3 "clock trunk layers" FAIL
expect trunk_signal "clock trunk layers" FAIL
expect padding padding FAIL
expect reserved_track "reserved tracks" FAIL
expect keepout_cell keep-out FAIL
expect keepout_metal keep-out FAIL
expect top_metal TopMetal2 FAIL
echo "$passed passed, $failed failed"
test "$failed" -eq 0
