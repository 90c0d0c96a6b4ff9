#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

build=build/tile_lane/units
jobs=${JOBS:-2}
mkdir -p "$build"

rtl="rtl/pkg/quenda_pkg.sv rtl/lib/regfile_128x64.sv rtl/tile/lane_input.sv rtl/tile/marker_search.sv
     rtl/tile/bit_align.sv rtl/tile/lane_lock.sv rtl/tile/deskew_lane.sv tb/models/fakeregfile_128x64.sv"

# lane path at each offsets-per-cycle value
for offsets in ${OFFSETS_LIST:-80 10 16 20 40}; do
  verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module lane_path_tb -GOFFSETS=$offsets --Mdir "$build/lane_$offsets" \
    $rtl tests/units/lane_path_tb.sv -o lane_path > "$build/lane_$offsets.build.log" 2>&1 \
    || { cat "$build/lane_$offsets.build.log"; exit 1; }
  "$build/lane_$offsets/lane_path" +seed=$offsets | tee "$build/lane_$offsets.log"
  grep -q "^PASS" "$build/lane_$offsets.log"
  all_log="$build/lane_${offsets}_all.log"
  "$build/lane_$offsets/lane_path" +seed=$offsets +all_offsets > "$all_log" 2>&1 \
    || { grep -E "FAIL|Fatal" "$all_log"; exit 1; }
  grep "^PASS" "$all_log"
done

# bist read through a faulty high regfile
"$build/lane_80/lane_path" +sram_fault=u_deskew_lane.u_regfile_high | tee "$build/lane_fault.log"
grep -q "^PASS" "$build/lane_fault.log"

# macro models and library wrappers
verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module lane_path_models_tb --Mdir "$build/models" \
  rtl/lib/sync_2ff.sv tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x128.sv \
  tb/models/fakeram7_256x32.sv tests/units/lane_path_models_tb.sv -o models \
  > "$build/models.build.log" 2>&1 || { cat "$build/models.build.log"; exit 1; }
"$build/models/models" | tee "$build/models.log"
grep -q "^PASS" "$build/models.log"
"$build/models/models" +sram_fault=models_tb.u_ram_tag +expect_fault=tag | tee "$build/models_fault.log"
grep -q "^PASS" "$build/models_fault.log"

# clock gate wrapper on the PDK's own cell model, read where the flow installs it
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$cell_models" || { echo "missing $cell_models"; exit 1; }
verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module lane_path_clock_gate_tb --Mdir "$build/clock_gate" \
  rtl/lib/clock_gate.sv "$cell_models" tests/units/lane_path_clock_gate_tb.sv -o clock_gate \
  > "$build/clock_gate.build.log" 2>&1 || { cat "$build/clock_gate.build.log"; exit 1; }
"$build/clock_gate/clock_gate" | tee "$build/clock_gate.log"
grep -q "^PASS" "$build/clock_gate.log"

echo "lane path unit tests passed"
