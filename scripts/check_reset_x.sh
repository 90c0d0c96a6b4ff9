#!/bin/sh
set -u
cd "$(dirname "$0")/.." || exit 1
cycles=${1:-32}
if [ -z "${SIMULATOR:-}" ]; then
  echo "FAIL check_reset_x: SIMULATOR does not name the four-state simulator command"
  exit 1
fi
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p build/checks
log=build/checks/reset_x_$cycles.log

# shellcheck disable=SC2086
timeout "${CHECK_TIMEOUT:-600}" $SIMULATOR -f tests/checks/reset_x_tb.f --top reset_x_tb +reset_cycles="$cycles" \
  > "$log" 2>&1
status=$?
grep -E '^(reset released|figure|unknown|drain_valid is)' "$log"
verdict=$(grep -E '^CHECK (PASS|FAIL)$' "$log" | tail -n 1)
if [ "$status" -eq 124 ]; then
  echo "FAIL check_reset_x: the simulation timed out ($log)"
  exit 1
fi
if [ "$status" -ne 0 ] || [ -z "$verdict" ]; then
  tail -n 5 "$log"
  echo "FAIL check_reset_x: the simulation ended with status $status and no verdict ($log)"
  exit 1
fi
if [ "$verdict" != "CHECK PASS" ]; then
  echo "FAIL check_reset_x: control outputs unknown after a reset of $cycles cycles"
  exit 1
fi
echo "PASS check_reset_x: every control output known for the checked cycles after a reset of $cycles cycles"
