#!/usr/bin/env bash
# usage: tests/cases/bist_netlist_fault.sh [TOP_NETLIST TILE_NETLIST]
# the routed BIST simulation must fail at the one macro whose bit 0 reads stuck at 1
set -uo pipefail
cd "$(dirname "$0")/../.." || exit 1

top_netlist=${1:-build/quenda_pcs/final.v}
tile_netlist=${2:-build/pcs_tile/final.v}
work=${BIST_FAULT_DIR:-build/bist_sim/fault}

# tile 6, lane 1 deskew, word bits 127:64
fault=u_tile_6.u_deskew_lane_1.u_regfile_high
expected="bist netlist: FAIL BIST reports faults at tile 6 position 3"

output=$(BIST_SIM_DIR=$work scripts/bist_netlist_sim.sh "$top_netlist" "$tile_netlist" \
    +sram_fault=$fault)
status=$?
echo "$output"
verdict=$(echo "$output" | grep -E "^bist netlist: (PASS|FAIL)" | tail -n 1)

if [ "$status" -eq 0 ]; then
    echo "bist_netlist_fault: FAIL: the simulation passed with bit 0 of $fault stuck at 1"
    exit 1
fi
if [ "$verdict" != "$expected" ]; then
    echo "bist_netlist_fault: FAIL: expected \"$expected\", the check said \"$verdict\""
    exit 1
fi
echo "bist_netlist_fault: PASS (the check failed at the stuck macro, and there only)"
