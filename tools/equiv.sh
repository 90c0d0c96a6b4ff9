#!/usr/bin/env bash
# usage: tools/equiv.sh LEVEL [NETLIST]
set -u -o pipefail

level="${1:-}"
netlist="${2:-}"
if [ -n "$netlist" ]; then
    netlist="$(realpath -m "$netlist")"
fi
cd "$(dirname "$0")/.."
root="$(pwd -P)"

fail() {
    echo "equiv $level: FAIL: $1"
    exit "${2:-3}"
}

threads="${EQUIV_THREADS:-4}"
budget="${EQUIV_BUDGET_S:-900}"
platform="${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}"

# level settings
case "$level" in
    pcs_tile)
        rtl_default="rtl/pkg/quenda_pkg.sv $(ls rtl/lib/*.sv | LC_ALL=C sort) $(ls rtl/tile/*.sv | LC_ALL=C sort)"
        blackbox=""
        expected_boxes=10
        tiles=0
        ;;
    quenda_pcs)
        rtl_default="rtl/pkg/quenda_pkg.sv $(ls rtl/lib/*.sv | LC_ALL=C sort) $(ls rtl/tile/*.sv | LC_ALL=C sort) $(ls rtl/top/*.sv | LC_ALL=C sort)"
        blackbox="pcs_tile"
        expected_boxes=8
        tiles=8
        ;;
    *)
        fail "unknown level '$level' (pcs_tile or quenda_pcs)"
        ;;
esac
rtl="${EQUIV_RTL:-$rtl_default}"
blackbox="${EQUIV_BLACKBOX-$blackbox}"

# the checker refuses paths through symbolic links, and build/ is one
[ -e build ] || fail "no build folder"
build_real="$(realpath build)"
netlist="${netlist:-build/$level/final_eco.v}"
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
netlist="$(realpath "$netlist")"
stages="$build_real/$level/synth/stages"
[ -d "$stages" ] && [ -n "$(ls -A "$stages")" ] || fail "synthesis stages $stages are missing"
for file in $rtl; do
    [ -s "$file" ] || fail "RTL file $file is missing"
done

# inputs one folder below the working folder
work="$(realpath -m "${EQUIV_WORK:-$build_real/equiv/$level}")"
case "$work" in
    "$build_real"/*) ;;
    *) fail "work folder $work is not inside $build_real" ;;
esac
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work"/{job.yaml,ref.log,eqcheck.out,eqcheck.log,report.json,time.txt,summary.txt}
cp -r "$stages" "$work/in/stages"

if [ "$netlist" -ot "$build_real/$level/synth/$level.v" ]; then
    echo "equiv $level: note: $netlist is older than the synthesized netlist"
fi

# slow corner, three flavours, memories last, as in synthesis
libs=""
for vt in LVT RVT SLVT; do
    for name in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
            OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        libs="$libs $platform/lib/NLDM/asap7sc7p5t_$name"
    done
done
for macro in fakeram_256x128 fakeram7_256x32 fakeregfile_128x64; do
    libs="$libs $platform/lib/NLDM/$macro.lib"
done
for lib in $libs; do
    [ -s "$lib" ] || fail "library $lib is missing"
done

# reference without the scan outputs, which the RTL ties low
lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done
box_flags=""
for module in $blackbox; do
    box_flags="$box_flags --blackbox $module"
done
rtl_paths=""
for file in $rtl; do
    rtl_paths="$rtl_paths $root/$file"
done
if ! gatesyn ref --top "$level" $lib_flags $box_flags --remove-port scan_out --threads "$threads" \
        --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl_paths > "$work/ref.log" 2>&1; then
    tail -20 "$work/ref.log"
    fail "the reference could not be written (see $work/ref.log)"
fi
if grep -q '^stop' "$work/in/findings.txt"; then
    grep '^stop' "$work/in/findings.txt"
    fail "the reference was stopped"
fi
grep -Ev '^(wire|memory|module|file|box) ' "$work/in/findings.txt" | sed "s/^/equiv $level: reference finding: /"

# netlist copy without the scan outputs and without the cells that carry no logic
copy_flags="--top $level --remove-port scan_out"
if [ "$tiles" -gt 0 ]; then
    copy_flags="$copy_flags --tile-scan-in $tiles"
fi
python3 tools/equiv/netlist_copy.py "$netlist" "$work/in/net.v" $copy_flags 2>&1 | sed "s/^/equiv $level: /" \
    || fail "the netlist copy could not be made"

# job from the template
liberty="["
for lib in $libs; do
    liberty="$liberty'$lib', "
done
liberty="${liberty%, }]"
sed -e "s|@TOP@|$level|g" -e "s|@LIBERTY@|$liberty|g" -e "s|@THREADS@|$threads|g" \
    -e "s|@BUDGET@|$budget|g" tools/equiv/job.yaml > "$work/job.yaml"

# the time-out is a guard behind the job's own budget
cd "$work"
limit=$((budget + 300))
start=$(date +%s)
if [ -x /usr/bin/time ]; then
    /usr/bin/time -v -o time.txt timeout --kill-after=30 "$limit" eqcheck --config job.yaml > eqcheck.out 2>&1
    status=$?
else
    timeout --kill-after=30 "$limit" eqcheck --config job.yaml > eqcheck.out 2>&1
    status=$?
fi
elapsed=$(($(date +%s) - start))
memory="unknown"
if [ -s time.txt ]; then
    memory="$(awk -F': ' '/Maximum resident set size/ {printf "%.2f GB", $2 / 1048576}' time.txt)"
fi
verdict="$(grep -o 'Verdict: .*' eqcheck.out | tail -1)"
echo "equiv $level: netlist $netlist, $elapsed s, peak memory $memory, exit $status" | tee summary.txt
[ -n "$verdict" ] && echo "equiv $level: $verdict" | tee -a summary.txt

# only 0 passes; 3 stands for every run that gave no verdict
case "$status" in
    0)
        boxes="$(echo "$verdict" | sed -n 's/.*boxes, compared at their pins alone: \([0-9]*\).*/\1/p')"
        if [ "$boxes" != "$expected_boxes" ]; then
            fail "the checker compared ${boxes:-no} boxes at their pins, expected $expected_boxes"
        fi
        echo "equiv $level: PASS"
        ;;
    1)
        grep -o 'diagnosis: .*' eqcheck.out | head -20 | sed "s/^/equiv $level: /"
        fail "not equivalent (see $work/eqcheck.out)" 1
        ;;
    2)
        grep -o 'diagnosis: .*' eqcheck.out | head -20 | sed "s/^/equiv $level: /"
        fail "no answer (see $work/eqcheck.out)" 2
        ;;
    124)
        fail "timed out after $elapsed s"
        ;;
    137)
        fail "killed after $elapsed s (time-out or memory)"
        ;;
    *)
        tail -20 eqcheck.out
        fail "the checker stopped with exit $status (see $work/eqcheck.out)"
        ;;
esac
