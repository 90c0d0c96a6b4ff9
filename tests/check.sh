#!/bin/bash
# the test command of the project: the flow at full size, the tile's whole sign-off run, the
# top's function and layout checks, flat timing, the own checks and the unit benches
set -u
cd "$(dirname "$0")/.."
mkdir -p build/check

# a full run writes some 25 GB into build/; one that ran out of disk failed late and in many
# places at once, so too little room fails here, before any step
need_gb=${CHECK_DISK_GB:-40}
free_gb=$(df -P -BG build/ | awk 'NR == 2 { sub("G", "", $4); print $4 }')
echo "free disk under build/: ${free_gb:-unknown} GB (the run needs $need_gb)"
if ! [ "${free_gb:-0}" -ge "$need_gb" ] 2>/dev/null; then
    echo "FAIL disk: ${free_gb:-unknown} GB free under build/, fewer than $need_gb"
    exit 1
fi
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/check/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s, $log)"
        tail -n 15 "$log"
    fi
}

step model python3 -m pytest -q model -p no:cacheprovider
step model_vectors python3 model/gen_vectors.py --check

# an own check whose miss stands in signoff/pending under KEY counts as open, as sign-off counts
# its listed items; a listed check that passes fails, so that its row goes
open_items=0
listed_step() {
    local key=$1
    local name=$2
    shift 2
    local log=build/check/$name.log
    local start=$SECONDS
    local listed=0
    grep -q "^$key " signoff/pending && listed=1
    if "$@" > "$log" 2>&1; then
        if [ "$listed" -eq 1 ]; then
            failed=$((failed + 1))
            failures+=("$name")
            echo "FAIL $name ($((SECONDS - start)) s): passes, but signoff/pending still lists $key"
        else
            passed=$((passed + 1))
            echo "pass $name ($((SECONDS - start)) s)"
        fi
    elif [ "$listed" -eq 1 ]; then
        open_items=$((open_items + 1))
        echo "OPEN $name ($((SECONDS - start)) s, $log): listed in signoff/pending as $key"
        tail -n 3 "$log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s, $log)"
        tail -n 15 "$log"
    fi
}

# the tile first, then its whole sign-off run beside the top's flow
step flow_pcs_tile make pcs_tile-route pcs_tile-gds views PNR_THREADS=8 SYNTH_THREADS=8
signoff run signoff/pcs_tile.toml -j 4 > build/check/signoff_pcs_tile.log 2>&1 &
tile_job=$!
step flow make all PNR_THREADS=8 SYNTH_THREADS=8

# constraints and taps of each level on its placed layout, in every mode
step early_pcs_tile signoff run signoff/pcs_tile.toml --early build/pcs_tile/place.def
step early_quenda_pcs signoff run signoff/quenda_pcs.toml --early build/quenda_pcs/place.def
step equiv make equiv
step equiv_bad_input tests/cases/equiv_one_gate.sh
# the top's LVS. its slack and electrical checks (some 75 minutes together here), routing
# check, clocks, constraints, crossings, placement, grid, power, IR drop, DRC and gate
# simulation stay in the runs recorded in runs/, to keep this command well inside three hours.
# flat timing below times the routed top
step routed_quenda_pcs signoff run signoff/quenda_pcs.toml --only lvs \
    --out build/signoff/ci_quenda_pcs_routed
step check_floorplan make check-floorplan
step check_slvt make check-slvt
step check_macro_slack make check-macro-slack
step check_drain_latency make check-drain-latency
step check_reset_x make check-reset-x
step check_scan make check-scan
step check_power_sources make check-power-sources
# the router's own reports of every routing pass; the tile's known markers stand in signoff/pending,
# so its check runs against no list and counts as open while they stay
listed_step router_drc_pcs_tile check_router_drc_pcs_tile \
    python3 scripts/check_router_drc.py pcs_tile --pending /dev/null
step check_router_drc_quenda_pcs python3 scripts/check_router_drc.py quenda_pcs
step check_bist_netlist make check-bist-netlist
listed_step flat_timing check_flat_timing make check-flat-timing PNR_THREADS=4
step check_tests make check-tests
step check_mutant_proofs make check-mutant-proofs
step units make units

# the top's function checks come last and alone, since a sign-off run of the top holds some
# 15 GB. its mutant check stays out: the equivalence proofs of its survivors take 30 to 40 GB
# each and were killed for memory on this 47 GB machine (signoff/pending)
step signoff_function signoff run signoff/quenda_pcs.toml --only lock,design,bench,coverage -j 2 \
    --out build/signoff/ci_quenda_pcs
grep -E "^(PASS|FAIL|OPEN|ERROR|SIGNOFF)|fail |note: survivor" build/check/signoff_function.log

# the tile's run in the background; a run that ends OPEN passes, since all that failed is on the pending list
wait_for() {
    local name=$1 job=$2 log=$3
    local start=$SECONDS
    if wait "$job"; then
        passed=$((passed + 1))
        echo "pass $name ($((SECONDS - start)) s after the rest)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($log)"
    fi
    grep -E "^(PASS|FAIL|OPEN|ERROR|SIGNOFF)|fail |note: survivor" "$log"
}
wait_for signoff_pcs_tile "$tile_job" build/check/signoff_pcs_tile.log

[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $open_items open (listed in signoff/pending), $failed failed"
[ "$failed" -eq 0 ]
