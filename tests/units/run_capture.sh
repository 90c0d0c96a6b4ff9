#!/bin/sh
set -e

build=build/tile_capture/units
jobs=${JOBS:-2}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$build"

sources="rtl/pkg/quenda_pkg.sv
  tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/fakeregfile_128x64.sv
  -v $flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  rtl/lib/clock_gate.sv rtl/lib/regfile_128x64.sv rtl/lib/sram_256x128.sv rtl/lib/sram_256x32.sv
  rtl/tile/lane_input.sv rtl/tile/marker_search.sv rtl/tile/lane_lock.sv rtl/tile/bit_align.sv
  rtl/tile/deskew_lane.sv rtl/tile/capture_bank.sv rtl/tile/drain_engine.sv rtl/tile/tile_bist.sv
  rtl/tile/tile_regs.sv rtl/tile/pcs_tile.sv tests/units/capture_tb.sv"

verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module capture_tb --Mdir "$build/obj" -o capture_tb \
  $sources > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

# run name, then plusargs
run() {
  name=$1
  shift
  "$build/obj/capture_tb" "$@" > "$build/$name.log" 2>&1 || { cat "$build/$name.log"; exit 1; }
  cat "$build/$name.log"
  grep -q "^PASS" "$build/$name.log"
}

# transcoding, fill, handover, credits, drain, bist cancel, registers
run capture +test=capture

# bist with one faulty macro per kind: bank 1 tag, bank 0 high half, lane 1 low regfile
run fault_tag +test=bist +sram_fault=u_capture_bank_1.u_ram_tag +expect_fail=200
run fault_high +test=bist +sram_fault=u_capture_bank_0.u_ram_high +expect_fail=020
run fault_regfile +test=bist +sram_fault=u_deskew_lane_1.u_regfile_low +expect_fail=004

# the entry check must catch a corrupted bit
if "$build/obj/capture_tb" +test=capture +sram_fault=u_capture_bank_0.u_ram_low > "$build/corrupt.log" 2>&1; then
  cat "$build/corrupt.log"
  echo "corrupted entries were not detected"
  exit 1
fi
grep -q "mismatch" "$build/corrupt.log"
echo "corrupted entry detected as expected"

# a write and a read of one bank in one cycle must stop the run
if "$build/obj/capture_tb" +test=collision > "$build/collision.log" 2>&1; then
  cat "$build/collision.log"
  echo "read and write collision was not detected"
  exit 1
fi
grep -q "single_port_access" "$build/collision.log"
echo "collision detected as expected"

echo "capture unit tests passed"
