#!/bin/bash
# the test command of the project: sign-off's function checks and early runs, the flow at full
# size as far as it goes, the own checks and the unit benches
set -u
cd "$(dirname "$0")/.."
mkdir -p build/check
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

# sign-off's function checks run beside the flow, on their own cores
signoff_function() {
    signoff run signoff/pcs_tile.toml --only lock,design,bench,mutants -j 5 --out build/signoff/ci_pcs_tile \
        && signoff run signoff/quenda_pcs.toml --only lock,design,bench,mutants -j 5 --out build/signoff/ci_quenda_pcs
}
signoff_function > build/check/signoff_function.log 2>&1 &
function_job=$!

step model python3 -m pytest -q model -p no:cacheprovider
step model_vectors python3 model/gen_vectors.py --check
step flow make all PNR_THREADS=8 SYNTH_THREADS=8
step equiv make equiv
step equiv_bad_input tests/cases/equiv_one_gate.sh
step routed_pcs_tile signoff run signoff/pcs_tile.toml --only routing,slack -j 4 \
    --out build/signoff/ci_pcs_tile_routed
step early_pcs_tile signoff run signoff/pcs_tile.toml --early build/pcs_tile/scan.def -j 4 \
    --out build/signoff/ci_pcs_tile.early
step early_quenda_pcs signoff run signoff/quenda_pcs.toml --early build/quenda_pcs/scan.def -j 4 \
    --out build/signoff/ci_quenda_pcs.early
step check_floorplan make check-floorplan
step check_slvt make check-slvt
step check_macro_slack make check-macro-slack
step check_drain_latency make check-drain-latency
step check_reset_x make check-reset-x
step check_scan make check-scan
step check_tests make check-tests
step units make units

start=$SECONDS
if wait "$function_job"; then
    passed=$((passed + 1))
    echo "pass signoff_function ($((SECONDS - start)) s after the rest)"
else
    failed=$((failed + 1))
    failures+=("signoff_function")
    echo "FAIL signoff_function (build/check/signoff_function.log)"
fi
grep -E "^(PASS|FAIL|ERROR|SIGNOFF)|fail |note: survivor" build/check/signoff_function.log

[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
