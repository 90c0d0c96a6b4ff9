#!/bin/sh
set -eu

jobs=${JOBS:-2}
seed=${SEED:-1}
build=build/top_datapath
mkdir -p "$build"

run_bench() {
  top=$1
  shift
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-UNUSEDPARAM -Wno-WIDTHCONCAT \
    --top-module "$top" --Mdir "$build/$top" -o "$top" \
    rtl/pkg/quenda_pkg.sv "$@" > "$build/$top.build.log" 2>&1 || {
      cat "$build/$top.build.log"
      echo "$top: build failed"
      exit 1
    }
  "$build/$top/$top" +seed="$seed" | tee "$build/$top.log"
  grep -q ": pass" "$build/$top.log" || {
    echo "$top: no pass line"
    exit 1
  }
}

run_bench datapath_tb \
  rtl/top/lane_reorder.sv rtl/top/fec_deinterleave.sv rtl/top/block_framer.sv \
  rtl/top/marker_remove.sv rtl/top/descrambler.sv \
  tests/units/datapath_stream_pkg.sv tests/units/datapath_tb.sv

run_bench datapath_deskew_tb \
  rtl/top/deskew_control.sv tests/units/datapath_deskew_tb.sv

run_bench datapath_system_tb \
  rtl/top/deskew_control.sv rtl/top/lane_reorder.sv rtl/top/fec_deinterleave.sv \
  rtl/top/block_framer.sv rtl/top/marker_remove.sv rtl/top/descrambler.sv \
  tests/units/datapath_stream_pkg.sv tests/units/datapath_system_tb.sv

echo "datapath units: pass"
