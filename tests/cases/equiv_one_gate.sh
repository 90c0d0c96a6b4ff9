#!/usr/bin/env bash
# usage: tests/cases/equiv_one_gate.sh [LEVEL]
# the equivalence check must find the tile's last netlist with one AND gate made an OR
set -u -o pipefail
cd "$(dirname "$0")/../.."

level="${1:-pcs_tile}"
source_netlist="build/$level/final_eco.v"
work="${EQUIV_CASE_WORK:-build/equiv/case_one_gate_$level}"
[ -s "$source_netlist" ] || { echo "equiv_one_gate: FAIL: $source_netlist is missing"; exit 1; }

# first two-input AND of the netlist becomes an OR, pins unchanged
mkdir -p "$work/netlist"
bad="$work/netlist/${level}_one_gate.v"
awk '
    !done && $1 == "AND2x2_ASAP7_75t_R" { sub(/AND2x2_ASAP7_75t_R/, "OR2x2_ASAP7_75t_R"); done = 1; name = $2 }
    { print }
    END { if (!done) exit 1; print name > "/dev/stderr" }
' "$source_netlist" > "$bad" 2> "$work/changed_instance.txt" \
    || { echo "equiv_one_gate: FAIL: no AND2x2_ASAP7_75t_R instance in $source_netlist"; exit 1; }
echo "equiv_one_gate: instance $(cat "$work/changed_instance.txt") changed from AND2x2 to OR2x2"

EQUIV_WORK="$work/check" bash tools/equiv.sh "$level" "$bad"
status=$?
if [ "$status" -eq 1 ]; then
    echo "equiv_one_gate: PASS (the check found the changed gate)"
    exit 0
fi
echo "equiv_one_gate: FAIL: the check ended with exit $status where 1 (not equivalent) was expected"
exit 1
