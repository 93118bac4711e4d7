#!/usr/bin/env bash
# Negative tests of the flow's own checks: each broken input must stop the stage or the floorplan check.
# Needs build/flow/4_pdn.odb and build/flow/7_dpl.odb from the flow.
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${SF_BUILD:-$ROOT/build/flow}
WORK=$BUILD/tests
THREADS=${SF_THREADS:-4}
SDC=${SF_SDC_FUNC:-$ROOT/flow/sdc/scatter_fusion.sdc}
passed=0
failed=0
rm -rf "$WORK"
mkdir -p "$WORK"

# expect_failure NAME PATTERN LOG COMMAND...: the command must exit non-zero and print PATTERN
expect_failure() {
  local name=$1 pattern=$2 log=$3
  shift 3
  if "$@" > "$log" 2>&1; then
    echo "FAIL $name: the check passed on a broken input ($log)"
    failed=$((failed + 1))
  elif grep -q -- "$pattern" "$log"; then
    echo "PASS $name: $(grep -m1 -- "$pattern" "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: stopped without the expected message '$pattern' ($log)"
    tail -n 5 "$log"
    failed=$((failed + 1))
  fi
}

break_database() {
  BREAK_CASE=$1 BREAK_INPUT=$2 BREAK_OUTPUT=$3 openroad -no_init -exit "$ROOT/tests/flow/break_database.tcl" \
    > "$WORK/break_$1.log" 2>&1 || { echo "could not write the broken database for $1"; tail -n 5 "$WORK/break_$1.log"; exit 1; }
}

# run_gpl CASE SDC: the global placement stage on the scratch folder of CASE
run_gpl() {
  SF_BUILD=$WORK/$1 SF_THREADS=$THREADS SF_SDC_FUNC=$2 openroad -no_init -threads "$THREADS" -exit "$ROOT/flow/scripts/gpl.tcl"
}

for file in "$BUILD/4_pdn.odb" "$BUILD/7_dpl.odb" "$SDC"; do
  test -f "$file" || { echo "missing $file: run the flow first"; echo "0 passed, 1 failed"; exit 1; }
done
cp -r "$ROOT/build/flow/reports" "$WORK/reports"

# Floorplan check on a placed database with one macro flipped
break_database flip "$BUILD/7_dpl.odb" "$WORK/flipped.odb"
expect_failure "check_floorplan rejects a flipped macro" "FAIL macro orientations" "$WORK/check_flipped.log" \
  env SF_BUILD="$BUILD" openroad -no_init -exit -python "$ROOT/scripts/check_floorplan.py" "$WORK/flipped.odb"

# Global placement stops on a macro off the manufacturing grid, on overlapping macros and on an open supply pin
for fault in offgrid overlap supply; do
  mkdir -p "$WORK/$fault/reports"
  break_database $fault "$BUILD/4_pdn.odb" "$WORK/$fault/4_pdn.odb"
done
expect_failure "gpl stops on a macro off the grid" "off the manufacturing grid" "$WORK/offgrid/gpl.log" run_gpl offgrid "$SDC"
expect_failure "gpl stops on overlapping macros" "overlaps" "$WORK/overlap/gpl.log" run_gpl overlap "$SDC"
expect_failure "gpl stops on an unconnected supply pin" "supply pins unconnected" "$WORK/supply/gpl.log" run_gpl supply "$SDC"

# Global placement stops on an SDC command that matches nothing and on an unconstrained endpoint
for fault in unmatched unconstrained; do
  mkdir -p "$WORK/$fault/reports" "$WORK/$fault/sdc"
  cp "$BUILD/4_pdn.odb" "$WORK/$fault/4_pdn.odb"
  cp "$(dirname "$SDC")"/*.sdc "$(dirname "$SDC")"/*.tcl "$WORK/$fault/sdc/" 2>/dev/null
done
echo 'set_false_path -from [get_ports no_such_port]' >> "$WORK/unmatched/sdc/$(basename "$SDC")"
expect_failure "gpl stops on an SDC pattern that matches nothing" "FLOW-ERROR: SDC" "$WORK/unmatched/gpl.log" \
  run_gpl unmatched "$WORK/unmatched/sdc/$(basename "$SDC")"
for file in "$WORK/unconstrained/sdc/"*; do
  sed -i '/set_output_delay.*defect_valid/d' "$file"
done
expect_failure "gpl stops on an unconstrained endpoint" "unconstrained or unclocked" "$WORK/unconstrained/gpl.log" \
  run_gpl unconstrained "$WORK/unconstrained/sdc/$(basename "$SDC")"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
