#!/usr/bin/env bash
# usage: PNR_CMD='...' tests/cases/flat_timing_bad.sh
# the flat timing driver on the two-tile case: it must pass the good inputs and fail each bad one
set -u -o pipefail
cd "$(dirname "$0")/../.."

if [ -z "${PNR_CMD:-}" ]; then
    echo "flat_timing_bad: FAIL: PNR_CMD is not set"
    exit 1
fi
cases=tests/cases
work=build/flat/cases
rm -rf "$work"
mkdir -p "$work/inputs"

# bad inputs, each derived from the good ones
sed 's/set period 300.0/set period 150.0/' $cases/flat_timing.sdc > "$work/inputs/tight.sdc"
sed 's/-period $period \[get_ports clk\]/-period $period [get_ports din]/' $cases/flat_timing.sdc \
    > "$work/inputs/clock_elsewhere.sdc"
awk '$1 == "*D_NET" && $2 == "middle" { skip = 1 } !skip { print } $1 == "*END" { skip = 0 }' \
    $cases/flat_timing_tile.spef > "$work/inputs/open_net.spef"
sed 's/BUFx2_ASAP7_75t_R link/BUFx2_ASAP7_75t_X link/' $cases/flat_timing_tile.v > "$work/inputs/unknown_cell.v"

# a session that ends well but writes reports without figures
cat > "$work/inputs/empty_session.sh" <<'SESSION'
#!/usr/bin/env bash
for check in $FLAT_CHECKS pulse; do
    printf 'mode %s\ncorner %s\ncheck %s\nworst_slack_ps none\n' "$FLAT_MODE" "$FLAT_CORNER" "$check" \
        > "$FLAT_OUT/${FLAT_MODE}_${FLAT_CORNER}_$check.txt"
done
SESSION
chmod +x "$work/inputs/empty_session.sh"

failed=0
# run NAME EXPECTED [VARIABLE=VALUE ...]: EXPECTED is PASS, or text that the FAIL line must hold
run() {
    local name=$1 expected=$2
    shift 2
    local output
    output=$(env FLAT_TOP_NETLIST=$cases/flat_timing_top.v FLAT_TILE_NETLIST=$cases/flat_timing_tile.v \
        FLAT_TOP_SPEF=$cases/flat_timing_top.spef FLAT_TILE_SPEF=$cases/flat_timing_tile.spef \
        FLAT_SDC=$cases/flat_timing.sdc FLAT_OUT="$work/$name" FLAT_TIMEOUT=300 "$@" \
        scripts/flat_timing.sh 2> "$work/$name.err")
    local status=$?
    local verdict
    verdict=$(grep '^flat timing: \(PASS\|FAIL\)' <<< "$output" | tail -1)
    if [ "$expected" = PASS ]; then
        [ $status -eq 0 ] && [[ $verdict == "flat timing: PASS"* ]]
    else
        [ $status -ne 0 ] && [[ $verdict == "flat timing: FAIL"* && $verdict == *"$expected"* ]]
    fi
    if [ $? -eq 0 ]; then
        echo "pass $name (exit $status): $verdict"
    else
        echo "FAIL $name (exit $status, expected $expected): ${verdict:-no verdict}"
        failed=1
    fi
}

run good PASS
run tight_clock "setup slack" FLAT_MODES=func FLAT_SDC="$work/inputs/tight.sdc"
run no_clock "register clock pins without a clock" FLAT_MODES=func FLAT_SDC="$work/inputs/clock_elsewhere.sdc"
run missing_spef "missing or empty input" FLAT_MODES=func FLAT_TILE_SPEF="$work/inputs/none.spef"
run open_net "parasitics missing on loaded nets" FLAT_MODES=func FLAT_TILE_SPEF="$work/inputs/open_net.spef"
run unknown_cell "does not link from the timing views" FLAT_MODES=func FLAT_TILE_NETLIST="$work/inputs/unknown_cell.v"
run time_out "timed out" FLAT_MODES=func FLAT_TIMEOUT=0.01
run no_reports "report func_SS_setup.txt is missing" FLAT_MODES=func PNR_CMD=true
run no_figures "cannot read the figures" FLAT_MODES=func PNR_CMD="$work/inputs/empty_session.sh"

if [ $failed -ne 0 ]; then
    echo "flat_timing_bad: FAIL"
    exit 1
fi
echo "flat_timing_bad: PASS (the good case passed and every bad case failed)"
