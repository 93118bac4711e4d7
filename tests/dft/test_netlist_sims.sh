#!/usr/bin/env bash
# Netlist simulations with their negative tests: the scan shift test must pass on the stitched
# netlist and fail with one chain one flop short; the four-state reset test must pass on the
# synthesized netlist and fail with one flop's reset pin tied high.
# Usage: tests/dft/test_netlist_sims.sh STITCHED.v CHAIN_REPORT SYNTHESIZED.v WORK_DIR
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
STITCHED=${1:?stitched netlist}
REPORT=${2:?chain report}
SYNTHESIZED=${3:?synthesized netlist}
WORK=${4:?work folder}
# A flop of the AXI slave that nothing but its reset clears while the bus is idle
RESET_VICTIM='u_axi_lite_slave.address_write_held$_DFF_PN0_'
passed=0
failed=0
rm -rf "$WORK"
mkdir -p "$WORK"

# expect NAME OUTCOME PATTERN COMMAND...: OUTCOME pass or fail, and the log must hold PATTERN
expect() {
  local name=$1 outcome=$2 pattern=$3 status
  shift 3
  "$@" > "$WORK/$name.log" 2>&1
  status=$?
  if { [ "$outcome" = pass ] && [ $status -eq 0 ]; } || { [ "$outcome" = fail ] && [ $status -ne 0 ]; }; then
    if grep -q -- "$pattern" "$WORK/$name.log"; then
      echo "PASS $name: $(grep -m1 -- "$pattern" "$WORK/$name.log")"; passed=$((passed + 1)); return
    fi
  fi
  echo "FAIL $name: expected to $outcome with '$pattern', exit status $status ($WORK/$name.log)"
  failed=$((failed + 1))
}

python3 "$ROOT/tests/dft/break_netlist.py" scan_skip "$STITCHED" "$WORK/chain_short.v" 3 > "$WORK/break_scan.log" 2>&1 \
  || { echo "FAIL could not break a chain"; cat "$WORK/break_scan.log"; failed=$((failed + 1)); }
python3 "$ROOT/tests/dft/break_netlist.py" reset_tie "$SYNTHESIZED" "$WORK/reset_tied.v" "$RESET_VICTIM" > "$WORK/break_reset.log" 2>&1 \
  || { echo "FAIL could not tie a reset pin"; cat "$WORK/break_reset.log"; failed=$((failed + 1)); }

expect scan_stitched pass "SCAN PASS" python3 "$ROOT/scripts/netlist_sim.py" scan "$STITCHED" "$REPORT" "$WORK/scan_stitched"
expect scan_chain_short fail "SCAN FAIL" python3 "$ROOT/scripts/netlist_sim.py" scan "$WORK/chain_short.v" "$REPORT" "$WORK/scan_short"
expect x_synthesized pass "XSIM PASS" python3 "$ROOT/scripts/netlist_sim.py" x "$SYNTHESIZED" "$WORK/x_synthesized"
expect x_reset_tied fail "XSIM FAIL" python3 "$ROOT/scripts/netlist_sim.py" x "$WORK/reset_tied.v" "$WORK/x_tied"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
