#!/bin/sh
# Proves survivors of sign-off's mutant check equal to the RTL at the outputs of their own
# module, with Yosys's equivalence passes (equiv_make, equiv_simple, equiv_induct), registers
# from zero. A module whose outputs are unchanged leaves every output of the design unchanged.
# This stands in for sign-off's own equivalence proofs, which need more memory than this
# machine has at the top (signoff/pending, quenda_pcs:mutants:all).
# usage: scripts/mutant_proofs.sh [CASES.tsv]; exit 0 only when every case gives its expected
# verdict
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
cases=${1:-tests/cases/mutant_proofs.tsv}
work=${MUTANT_PROOFS_OUT:-build/mutant_proofs}
mkdir -p "$work" || exit 2
[ -s "$cases" ] || { echo "mutant proofs: FAIL: no case table $cases"; exit 2; }
command -v yosys > /dev/null || { echo "mutant proofs: FAIL: yosys not found"; exit 2; }

tab=$(printf '\t')
total=0
bad=0
while IFS="$tab" read -r name file module substitution expect; do
    case "$name" in ''|'#'*) continue ;; esac
    total=$((total + 1))
    verdict=error
    copy="$work/$name.sv"
    log="$work/$name.log"
    if [ ! -s "$file" ] || [ -z "$substitution" ] || [ -z "$expect" ]; then
        echo "FAIL  $name: unreadable row or missing RTL file '$file'"
        bad=$((bad + 1))
        continue
    fi
    sed -e "s/^module $module\\b/module ${module}_mutant/" -e "$substitution" "$file" > "$copy"
    changed=$(diff "$file" "$copy" | grep -c '^<')
    if [ "$changed" -ne 2 ]; then
        echo "FAIL  $name: the substitution changed $((changed - 1)) lines of $file, not one"
        bad=$((bad + 1))
        continue
    fi
    cat > "$work/$name.ys" <<YS
read_slang rtl/pkg/quenda_pkg.sv $file $copy --top $module --top ${module}_mutant
proc
opt_clean
async2sync
equiv_make $module ${module}_mutant equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status
YS
    timeout 600 yosys "$work/$name.ys" > "$log" 2>&1
    status=$?
    cells=$(sed -n 's/^Found \([0-9][0-9]*\) \$equiv cells in equiv:.*/\1/p' "$log" | tail -n 1)
    unproven=$(sed -n 's/^Found a total of \([0-9][0-9]*\) unproven \$equiv cells.*/\1/p' "$log" | tail -n 1)
    if [ "$status" -ne 0 ]; then
        verdict=error
    elif [ -n "$unproven" ] && [ "$unproven" -gt 0 ]; then
        verdict=differs
    elif [ -n "$cells" ] && [ "$cells" -gt 0 ] && grep -q "^No selected unproven \$equiv cells found in equiv" "$log" \
        && grep -q "^Found $cells \$equiv cells in equiv:" "$log"; then
        verdict=equivalent
    fi
    if [ "$verdict" = "$expect" ]; then
        echo "pass  $name: $verdict (${cells:-0} compared points${unproven:+, $unproven unproven}), $module"
    else
        echo "FAIL  $name: $verdict, expected $expect (yosys exit $status, see $log)"
        bad=$((bad + 1))
    fi
done < "$cases"

if [ "$total" -eq 0 ]; then
    echo "mutant proofs: FAIL: no case in $cases"
    exit 1
fi
if [ "$bad" -ne 0 ]; then
    echo "mutant proofs: FAIL $bad of $total cases"
    exit 1
fi
echo "mutant proofs: PASS $total cases"
