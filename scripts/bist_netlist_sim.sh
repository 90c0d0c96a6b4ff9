#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 2 ]; then
    cat >&2 <<'USAGE'
usage: scripts/bist_netlist_sim.sh TOP_NETLIST TILE_NETLIST [+PLUSARG...]
  TOP_NETLIST   routed netlist of quenda_pcs
  TILE_NETLIST  routed netlist of pcs_tile
  +PLUSARG      passed to the bench and the memory models (+sram_fault=PATH and its kin)
BIST_SIM_DIR sets the work folder (default build/bist_sim), BIST_SIM_TIMEOUT the limit in seconds.
USAGE
    exit 2
fi
top_netlist=$1
tile_netlist=$2
shift 2
plusargs=("$@")

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
work=${BIST_SIM_DIR:-$root/build/bist_sim}
limit=${BIST_SIM_TIMEOUT:-1800}

fail() {
    echo "bist netlist: FAIL $1"
    exit 1
}

# inputs
bench=$root/tb/netlist/bist_netlist_tb.sv
package=$root/rtl/pkg/quenda_pkg.sv
for file in "$top_netlist" "$tile_netlist" "$bench" "$package"; do
    [ -s "$file" ] || fail "missing input $file"
done
for model in fakeram_256x128 fakeram7_256x32 fakeregfile_128x64; do
    [ -s "$root/tb/models/$model.sv" ] || fail "missing memory model tb/models/$model.sv"
done
[ -d "$cells" ] || fail "no cell models in $cells"
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
for plusarg in "${plusargs[@]}"; do
    case $plusarg in
        +*) ;;
        *) fail "argument $plusarg is not a plusarg" ;;
    esac
done
grep -q "^module quenda_pcs" "$top_netlist" || fail "$top_netlist holds no module quenda_pcs"
grep -q "^module pcs_tile" "$tile_netlist" || fail "$tile_netlist holds no module pcs_tile"
mkdir -p "$work/models" "$work/netlists" || fail "cannot make $work"

# the kit models only the R flavour: the L and SL cells are copies renamed at run time,
# without the primitives, which the R files already define
models=()
for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells"/empty.v; do
    models+=("$file")
    for flavour in L SL; do
        copy=$work/models/$(basename "$file" .v)_$flavour.v
        awk -v flavour="$flavour" '
            /^[ \t]*primitive/ { skip = 1 }
            !skip { gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour); print }
            /^[ \t]*endprimitive/ { skip = 0 }
        ' "$file" > "$copy" || fail "cannot write $copy"
        models+=("$copy")
    done
done

# Fill, tap and decap cells have no pins and no function. The routed top holds about 2.6
# million of them, so they are left out of the copies that are simulated to cut elaboration.
physical='^[ \t]*(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_(R|L|SL)[ \t]+[^ \t]+[ \t]*\( *\);[ \t]*$'
LC_ALL=C grep -v -E "$physical" "$top_netlist" > "$work/netlists/quenda_pcs.v" \
    || fail "cannot copy $top_netlist"
LC_ALL=C grep -v -E "$physical" "$tile_netlist" > "$work/netlists/pcs_tile.v" \
    || fail "cannot copy $tile_netlist"

log=$work/run.log
start=$(date +%s)
status=0
# shellcheck disable=SC2086
timeout "$limit" $SIMULATOR --top bist_netlist_tb \
    "$package" "$bench" \
    "${models[@]}" "$root"/tb/models/fake*.sv \
    "$work/netlists/quenda_pcs.v" "$work/netlists/pcs_tile.v" \
    "${plusargs[@]}" > "$log" 2>&1 || status=$?
finished=$(date +%s)

grep -E "^(bist netlist: |error)" "$log" | grep -v -E "^bist netlist: (PASS|FAIL)" | tail -30
echo "simulation $((finished - start)) s, status $status (log $log)"
verdict=$(grep -E "^bist netlist: (PASS|FAIL)" "$log" | tail -n 1)
if [ "$status" -eq 124 ]; then
    fail "the simulation timed out after $limit s"
fi
if [ -z "$verdict" ]; then
    tail -n 10 "$log"
    fail "the simulation ended with status $status and no verdict"
fi
echo "$verdict"
case $verdict in
    "bist netlist: PASS "*)
        if [ "$status" -ne 0 ]; then
            fail "the simulation ended with status $status after a passing verdict"
        fi
        ;;
    *)
        exit 1
        ;;
esac
