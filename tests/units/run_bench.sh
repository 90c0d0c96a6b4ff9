#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
threads=${THREADS:-2}
period=0.6779
mkdir -p build/bench
passed=0
failed=0

# build one bench, then run each line of plusargs from standard input
run_bench() {
  top=$1
  list=$2
  folder=build/bench/$top
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -f "$list" --Mdir "$folder" -o "$top" > "$folder.build.log" 2>&1
  if [ ! -x "$folder/$top" ] || grep -q "%Error" "$folder.build.log"; then
    grep "%Error" "$folder.build.log" | head -20
    echo "FAIL $top does not build ($folder.build.log)"
    failed=$((failed + 1))
    cat > /dev/null
    return
  fi
  while read -r plusargs; do
    [ -z "$plusargs" ] && continue
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',' | tr '/' '_')
    log="$folder.$name.log"
    # shellcheck disable=SC2086
    timeout 120 "$folder/$top" $plusargs +period_ns=$period > "$log" 2>&1
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      passed=$((passed + 1))
      echo "pass $top $plusargs"
    else
      failed=$((failed + 1))
      echo "FAIL $top $plusargs ($log)"
    fi
  done
}

run_bench quenda_tb tb/quenda_tb.f <<'RUNS'
+test=workload
+test=offsets
+test=skew
+test=lockloss
+test=credits
+test=config
+test=bist
+test=bist_fault +sram_fault=u_tile_7.u_capture_bank_1.u_ram_tag +sram_fault_zero=u_tile_0 +sram_fault_zero_bit=23 +sram_fault_word=u_tile_5 +sram_fault_word_address=37
+test=resets
+test=flush
+test=overflow
+test=model_vectors
+test=skew +seed=2
+test=flush +seed=2
RUNS

run_bench pcs_tile_tb tb/tile/pcs_tile_tb.f <<'RUNS'
+test=lanes
+test=capture
+test=bist
+test=bist_fault +sram_fault=u_capture_bank_1.u_ram_tag
+test=bist_all_fault +sram_fault=u_macro
RUNS

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
