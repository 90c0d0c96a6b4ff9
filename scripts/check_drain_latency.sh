#!/bin/sh
set -u
cd "$(dirname "$0")/.." || exit 1
if [ -z "${SIMULATOR:-}" ]; then
  echo "FAIL check_drain_latency: SIMULATOR does not name the simulator command"
  exit 1
fi
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p build/checks
log=build/checks/drain_latency.log

# shellcheck disable=SC2086
timeout "${CHECK_TIMEOUT:-900}" $SIMULATOR -f tests/checks/drain_latency_tb.f --top drain_latency_tb "$@" > "$log" 2>&1
status=$?
grep -E '^(figure|ERROR)' "$log"
verdict=$(grep -E '^CHECK (PASS|FAIL)$' "$log" | tail -n 1)
if [ "$status" -eq 124 ]; then
  echo "FAIL check_drain_latency: the simulation timed out ($log)"
  exit 1
fi
if [ "$status" -ne 0 ] || [ -z "$verdict" ]; then
  tail -n 5 "$log"
  echo "FAIL check_drain_latency: the simulation ended with status $status and no verdict ($log)"
  exit 1
fi
if [ "$verdict" != "CHECK PASS" ]; then
  echo "FAIL check_drain_latency: drain latency above 4 cycles, or entries not matched to their reads"
  exit 1
fi
echo "PASS check_drain_latency: every entry within 4 cycles of its SRAM read"
