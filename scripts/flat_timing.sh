#!/bin/bash
# usage: PNR_CMD='...' scripts/flat_timing.sh, with other inputs from the FLAT_* variables below
set -u

script_dir=$(cd "$(dirname "$0")" && pwd)
top_netlist=${FLAT_TOP_NETLIST:-build/quenda_pcs/final.v}
tile_netlist=${FLAT_TILE_NETLIST:-build/pcs_tile/final.v}
top_spef=${FLAT_TOP_SPEF:-build/quenda_pcs/final.spef}
tile_spef=${FLAT_TILE_SPEF:-build/pcs_tile/final.spef}
sdc=${FLAT_SDC:-constraints/quenda_pcs.sdc}
out=${FLAT_OUT:-build/flat}
modes=${FLAT_MODES:-func bist shift}
session_timeout=${FLAT_TIMEOUT:-1800}
threads=${FLAT_THREADS:-4}
tile_signoff=${FLAT_TILE_SIGNOFF:-}
: "${PLATFORM_DIR:=/opt/orfs/flow/platforms/asap7}"
export PLATFORM_DIR

failures=()
fail() {
    failures+=("$*")
    echo "flat timing: $*" >&2
}
verdict() {
    if [ ${#failures[@]} -eq 0 ]; then
        echo "flat timing: PASS $*"
        exit 0
    fi
    echo "flat timing: FAIL ${failures[*]}"
    exit 1
}

# inputs
if [ -z "${PNR_CMD:-}" ]; then
    fail "PNR_CMD is not set, so no session can run"
fi
for file in "$top_netlist" "$tile_netlist" "$top_spef" "$tile_spef" "$sdc"; do
    [ -s "$file" ] || fail "missing or empty input $file"
done
for mode in $modes; do
    [[ $mode =~ ^(func|bist|shift)$ ]] || fail "unknown mode $mode"
done
[ -n "${modes// /}" ] || fail "no mode to time"
if [ -n "$tile_signoff" ] && [ ! -s "$tile_signoff" ]; then
    fail "missing tile sign-off report $tile_signoff"
fi
[ ${#failures[@]} -eq 0 ] || verdict

mkdir -p "$out/netlists" "$out/logs"
out=$(cd "$out" && pwd)
absolute() { echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"; }

# instances without connections (fill, taps, decap) have no timing view: the session's own
# copies of the netlists leave them out, so that every cell left must link from Liberty
strip_unconnected() {
    grep -v -E '^\s*[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\(\s*\)\s*;\s*$' "$1" > "$2"
}
strip_unconnected "$top_netlist" "$out/netlists/top.v" || fail "cannot copy $top_netlist"
strip_unconnected "$tile_netlist" "$out/netlists/tile.v" || fail "cannot copy $tile_netlist"
[ ${#failures[@]} -eq 0 ] || verdict

export FLAT_TOP=quenda_pcs FLAT_TILE=pcs_tile FLAT_OUT=$out FLAT_THREADS=$threads \
    FLAT_TOP_NETLIST=$out/netlists/top.v FLAT_TILE_NETLIST=$out/netlists/tile.v \
    FLAT_TOP_SPEF=$(absolute "$top_spef") FLAT_TILE_SPEF=$(absolute "$tile_spef") FLAT_SDC=$(absolute "$sdc")

# one session a mode and corner: setup and hold at the slow corner, hold at the fast one, and
# pulse width and period at both
reports=()
for mode in $modes; do
    for corner in SS FF; do
        if [ "$corner" = SS ]; then checks="setup hold"; else checks="hold"; fi
        for check in $checks pulse; do
            rm -f "$out/${mode}_${corner}_${check}.txt"
            reports+=("${mode}_${corner}_${check}")
        done
        log=$out/logs/${mode}_${corner}
        echo "flat timing: $mode $corner ($checks)"
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CHECKS=$checks \
            /usr/bin/time -v -o "$log.time" timeout -k 60 "$session_timeout" $PNR_CMD "$script_dir/flat_timing.tcl" \
            > "$log.log" 2>&1
        status=$?
        if [ $status -eq 124 ]; then
            fail "$mode $corner timed out after $session_timeout s"
        elif [ $status -ne 0 ]; then
            fail "$mode $corner session ended with $status ($(grep -m1 -E '^(Error|\[ERROR)' "$log.log"))"
        fi
    done
done

# summary
figure() {
    awk -v key="$1" '$1 == key { print $2; found = 1; exit } END { if (!found) exit 1 }' "$2"
}
number='^-?[0-9]+(\.[0-9]+)?$'
summary=$out/summary.txt
{
    echo "flat timing of $FLAT_TOP with every $FLAT_TILE, $(date -u '+%Y-%m-%d %H:%M UTC')"
    echo "netlists $top_netlist $tile_netlist"
    echo "parasitics $top_spef $tile_spef"
    echo "constraints $sdc"
    echo
    printf "%-6s %-6s %-6s %14s %14s %10s\n" mode corner check "worst_slack_ps" "tns_ps" violating
    for name in "${reports[@]}"; do
        file=$out/$name.txt
        read -r mode corner check <<< "${name//_/ }"
        if [ ! -s "$file" ]; then
            fail "report $name.txt is missing"
            printf "%-6s %-6s %-6s %14s %14s %10s\n" "$mode" "$corner" "$check" missing - -
            continue
        fi
        worst=$(figure worst_slack_ps "$file")
        total=$(figure tns_ps "$file")
        count=$(figure violating_endpoints "$file")
        if ! [[ $worst =~ $number && $total =~ $number && $count =~ ^[0-9]+$ ]]; then
            fail "cannot read the figures of $name.txt"
            printf "%-6s %-6s %-6s %14s %14s %10s\n" "$mode" "$corner" "$check" unreadable - -
            continue
        fi
        printf "%-6s %-6s %-6s %14s %14s %10s\n" "$mode" "$corner" "$check" "$worst" "$total" "$count"
        if awk -v slack="$worst" 'BEGIN { exit !(slack < 0) }'; then
            fail "$mode $corner $check slack $worst ps"
        fi
    done

    echo
    echo "hold inside one tile (both ends in one u_tile_N), against the tile's own sign-off"
    printf "%-6s %-6s %-10s %10s %16s %16s  %s\n" mode corner tile "flat_ps" "all_tiles_ps" "tile_signoff_ps" \
        "sign-off's worst hold"
    for name in "${reports[@]}"; do
        file=$out/$name.txt
        [[ $name == *_hold && -s $file ]] || continue
        read -r mode corner check <<< "${name//_/ }"
        worst=$(awk '$1 == "tile_hold_ps" {
                if (low == "" || $3 + 0 < low + 0) { low = $3; tile = $2 }
                if (high == "" || $3 + 0 > high + 0) high = $3 }
            END { if (low != "") print tile, low, low ".." high }' "$file")
        if [ -z "$worst" ]; then
            fail "no hold inside a tile in $name.txt"
            continue
        fi
        reference="- no tile sign-off report given"
        if [ -n "$tile_signoff" ]; then
            reference=$(python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
value = report.get("figures", {}).get("hold_slack_%s_%s_ns" % (sys.argv[2], sys.argv[3]))
items = [item for check in report.get("checks", {}).values() for item in check.get("items", [])
         if item.get("name") == "hold/%s/%s" % (sys.argv[2], sys.argv[3])]
path = items[0]["text"].split(", ", 1)[-1] if items else "no hold item"
print("-" if value is None else "%.1f" % (value * 1000), path)' "$tile_signoff" "$mode" "$corner") \
                || fail "cannot read $tile_signoff"
        fi
        read -r figure path <<< "$reference"
        printf "%-6s %-6s %-10s %10s %16s %16s  %s\n" "$mode" "$corner" $worst "$figure" "$path"
    done

    echo
    echo "timer warnings on the constraints, by session (an exception that matches nothing is left out)"
    for mode in $modes; do
        for corner in SS FF; do
            [ -s "$out/logs/${mode}_${corner}.log" ] || continue
            grep -h '^\[WARNING STA-' "$out/logs/${mode}_${corner}.log" | sed "s/^/$mode $corner /"
        done
    done

    echo
    echo "sessions"
    printf "%-6s %-6s %10s %10s\n" mode corner "wall_s" "peak_mb"
    for mode in $modes; do
        for corner in SS FF; do
            time_file=$out/logs/${mode}_${corner}.time
            [ -s "$time_file" ] || continue
            awk -v mode="$mode" -v corner="$corner" '
                /Elapsed \(wall clock\)/ { n = split($NF, part, ":"); wall = 0; for (i = 1; i <= n; i++) wall = wall * 60 + part[i] }
                /Maximum resident set size/ { peak = $NF / 1024 }
                END { printf "%-6s %-6s %10.1f %10.0f\n", mode, corner, wall, peak }' "$time_file"
        done
    done
} > "$summary"
cat "$summary"

verdict "${#reports[@]} reports, every slack met"
