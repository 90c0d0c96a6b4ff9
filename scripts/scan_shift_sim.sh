#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 4 ]; then
    cat >&2 <<'USAGE'
usage: scripts/scan_shift_sim.sh TOP CHAINS TABLE NETLIST...
  TOP      module under test (pcs_tile, quenda_pcs)
  CHAINS   number of scan ports
  TABLE    chain lengths, "chain length ..." a line (the stitching stage's scan_chains.tsv)
  NETLIST  stitched netlists, the top's first (a top needs the tile's netlist too)
SCAN_SIM_DIR sets the work folder (default build/scan/sim/TOP), SCAN_SIM_SEED the pattern seed.
USAGE
    exit 2
fi
top=$1
chains=$2
table=$3
shift 3
netlists=("$@")

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
work=${SCAN_SIM_DIR:-$root/build/scan/sim/$top}
seed=${SCAN_SIM_SEED:-1}
mkdir -p "$work"

for file in "$table" "${netlists[@]}"; do
    if [ ! -s "$file" ]; then
        echo "scan shift: FAIL, missing input $file"
        exit 1
    fi
done
if [ ! -d "$cells" ]; then
    echo "scan shift: FAIL, no cell models in $cells"
    exit 1
fi

# the kit models only the R flavour: the L and SL cells are copies renamed at run time,
# without the primitives, which the R files already define
models=()
for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells"/empty.v; do
    models+=("$file")
    for flavour in L SL; do
        copy=$work/models/$(basename "$file" .v)_$flavour.v
        mkdir -p "$work/models"
        awk -v flavour="$flavour" '
            /^[ \t]*primitive/ { skip = 1 }
            !skip { gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour); print }
            /^[ \t]*endprimitive/ { skip = 0 }
        ' "$file" > "$copy"
        models+=("$copy")
    done
done

awk '$1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ { print $1, $2 }' "$table" > "$work/lengths.txt"

if [ -z "${SIMULATOR:-}" ]; then
    echo "scan shift: FAIL, SIMULATOR is not set"
    exit 1
fi

start=$(date +%s)
status=0
# shellcheck disable=SC2086
timeout "${SCAN_TIMEOUT:-3600}" $SIMULATOR --top scan_shift_tb \
    -DSCAN_TOP="$top" -DSCAN_CHAINS="$chains" \
    "$root/tests/checks/scan_shift_tb.sv" "${models[@]}" "$root"/tb/models/fake*.sv "${netlists[@]}" \
    +lengths="$work/lengths.txt" +seed="$seed" > "$work/run.log" 2>&1 || status=$?
compiled=$start
finished=$(date +%s)
grep -v -e "^chain .* out as shifted in$" -e "^scan shift: cycle " "$work/run.log" | tail -40
echo "compile $((compiled - start)) s, run $((finished - compiled)) s"
if [ $status -ne 0 ] || ! grep -q "^scan shift: PASS" "$work/run.log"; then
    echo "scan shift: FAIL (log $work/run.log)"
    exit 1
fi
