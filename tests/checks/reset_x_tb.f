--timescale 1ns/1ps
rtl/pkg/quenda_pkg.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeregfile_128x64.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/lib/clock_gate.sv
rtl/lib/sync_2ff.sv
rtl/lib/regfile_128x64.sv
rtl/lib/sram_256x128.sv
rtl/lib/sram_256x32.sv
rtl/tile/lane_input.sv
rtl/tile/marker_search.sv
rtl/tile/lane_lock.sv
rtl/tile/bit_align.sv
rtl/tile/deskew_lane.sv
rtl/tile/capture_bank.sv
rtl/tile/drain_engine.sv
rtl/tile/tile_bist.sv
rtl/tile/tile_regs.sv
rtl/tile/pcs_tile.sv
rtl/top/reset_sync.sv
rtl/top/south_io.sv
rtl/top/north_io.sv
rtl/top/config_decoder.sv
rtl/top/bist_control.sv
rtl/top/deskew_control.sv
rtl/top/lane_reorder.sv
rtl/top/fec_deinterleave.sv
rtl/top/block_framer.sv
rtl/top/marker_remove.sv
rtl/top/descrambler.sv
rtl/top/bank_scheduler.sv
rtl/top/block_bus.sv
rtl/top/quenda_pcs.sv
tests/checks/reset_x_tb.sv
