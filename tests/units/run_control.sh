#!/bin/sh
# run from the repository root
set -eu

build="${BUILD_DIR:-build/top_control/units}"
jobs="${JOBS:-2}"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$build"

for file in rtl/lib/sync_2ff.sv rtl/tile/pcs_tile.sv "$cells"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing" >&2
    exit 1
  fi
done

status=0

run() {
  bench="$1"
  shift
  rm -rf "$build/$bench"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$bench" -Mdir "$build/$bench" \
      rtl/pkg/quenda_pkg.sv "$@" "tests/units/$bench.sv" > "$build/$bench.build.log" 2>&1; then
    echo "FAIL: $bench does not build (see $build/$bench.build.log)"
    status=1
    return
  fi
  "$build/$bench/V$bench" > "$build/$bench.log" 2>&1 || true
  grep -E "^(ERROR|PASS|FAIL)" "$build/$bench.log" | head -20
  if ! grep -q "^PASS $bench" "$build/$bench.log"; then
    echo "FAIL: $bench"
    status=1
  fi
}

run control_reset_tb rtl/lib/sync_2ff.sv rtl/top/reset_sync.sv rtl/top/south_io.sv
run control_scheduler_tb rtl/top/bank_scheduler.sv
run control_tb rtl/lib/sync_2ff.sv rtl/top/north_io.sv rtl/top/config_decoder.sv rtl/top/bist_control.sv

# the whole top with the tiles, the macro models and the kit's clock gate cell
if [ "${QUICK:-0}" != 1 ]; then
  run control_top_tb tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv \
    tb/models/fakeregfile_128x64.sv -v "$cells" rtl/lib/*.sv rtl/tile/*.sv rtl/top/*.sv
fi

exit $status
