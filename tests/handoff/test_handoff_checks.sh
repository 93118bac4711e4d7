#!/usr/bin/env bash
# Negative tests of the hand-off view checks: scripts/check_abstract.py and scripts/compare_liberty.py must
# fail the matching item on each broken copy of the views.
# Usage: tests/handoff/test_handoff_checks.sh VIEWS_DIR DATABASE.odb WORK_DIR [CORNER]
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
VIEWS=$(cd "${1:?views folder}" && pwd)
DATABASE=${2:?database}
WORK=${3:?work folder}
CORNER=${4:-slow}
passed=0
failed=0
rm -rf "$WORK"
mkdir -p "$WORK"

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

check_abstract() {
  openroad -no_init -threads 1 -exit -python "$ROOT/scripts/check_abstract.py" "$1" "$DATABASE" > "$2" 2>&1
}

# count RULE LOG: the count on RULE's line
count() { grep -E "^(PASS|FAIL) $1:" "$2" | sed -E "s/^(PASS|FAIL) $1: ([0-9]+).*/\2/"; }

# Abstract
check_abstract "$VIEWS/scatter_fusion.lef" "$WORK/abstract_start.log"
echo "starting abstract:"; grep -E '^(PASS|FAIL)' "$WORK/abstract_start.log"
if check_abstract "$WORK/no_such.lef" "$WORK/abstract_missing.log"; then fail "a missing abstract passed"; else pass "a missing abstract fails"; fi

# expect CASE RULE: a copy broken by CASE must fail RULE with a higher count than the starting abstract, and exit non-zero
expect() {
  local case=$1 rule=$2 before after status
  if ! python3 "$ROOT/tests/handoff/break_views.py" "$case" "$VIEWS/scatter_fusion.lef" "$WORK/$case.lef" > "$WORK/break_$case.log" 2>&1; then
    fail "$case: no broken abstract ($WORK/break_$case.log)"; return
  fi
  check_abstract "$WORK/$case.lef" "$WORK/abstract_$case.log"
  status=$?
  before=$(count "$rule" "$WORK/abstract_start.log")
  after=$(count "$rule" "$WORK/abstract_$case.log")
  if [ $status -ne 0 ] && grep -q "^FAIL $rule:" "$WORK/abstract_$case.log" && [ -n "$after" ] && [ "$after" -gt "${before:-0}" ]; then
    pass "$case: $(grep "^FAIL $rule:" "$WORK/abstract_$case.log" | cut -c1-150)"
  else
    fail "$case: expected '$rule' to fail above the starting count ${before:-none}, got ${after:-none}, exit $status ($WORK/abstract_$case.log)"
  fi
}
expect pin_deleted "signal pins"
expect pin_layer "signal pins"
expect supply_strap "supply pins"
expect outline outline
expect keepout keep-out
expect reserved_track "reserved tracks"
expect top_metal TopMetal2

python3 "$ROOT/tests/handoff/break_views.py" unknown_line "$VIEWS/scatter_fusion.lef" "$WORK/unknown_line.lef"
if check_abstract "$WORK/unknown_line.lef" "$WORK/abstract_unknown_line.log"; then
  fail "an abstract with a line the check does not read passed"
else
  pass "unknown_line: $(grep -m1 '^FAIL' "$WORK/abstract_unknown_line.log")"
fi

# Liberty: one arc 50 ps later and one arc deleted, the other views linked from VIEWS
mkdir -p "$WORK/views"
for file in "$VIEWS"/*; do ln -s "$file" "$WORK/views/$(basename "$file")"; done
lib=scatter_fusion_$CORNER.lib
rm -f "$WORK/views/$lib"
python3 "$ROOT/tests/handoff/break_views.py" arc_shifted "$VIEWS/$lib" "$WORK/shifted.lib" &&
  python3 "$ROOT/tests/handoff/break_views.py" arc_deleted "$WORK/shifted.lib" "$WORK/views/$lib" ||
  fail "no broken Liberty view"
python3 "$ROOT/scripts/compare_liberty.py" "$VIEWS" "$DATABASE" "$CORNER" > "$WORK/liberty_start.log" 2>&1
start_status=$?
python3 "$ROOT/scripts/compare_liberty.py" "$WORK/views" "$DATABASE" "$CORNER" > "$WORK/liberty_broken.log" 2>&1
broken_status=$?
echo "starting Liberty:"; grep -E '^(PASS|FAIL)' "$WORK/liberty_start.log"
for arc in "setup ch0_data\[0\]" "clock_to_output defect_data\[0\]"; do
  if grep -q "^PASS $CORNER func $arc" "$WORK/liberty_start.log"; then
    pass "starting Liberty: $arc"
  else
    fail "starting Liberty does not pass $arc ($WORK/liberty_start.log)"
  fi
  if [ $broken_status -ne 0 ] && grep -q "^FAIL $CORNER func $arc" "$WORK/liberty_broken.log"; then
    pass "broken Liberty: $(grep "^FAIL $CORNER func $arc" "$WORK/liberty_broken.log")"
  else
    fail "broken Liberty: expected a failure on $arc and a non-zero exit, got $broken_status ($WORK/liberty_broken.log)"
  fi
done
[ $start_status -eq 0 ] || echo "note: the starting Liberty views fail another arc, exit $start_status"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
