{
  "top": "quenda_pcs",
  "files": [
    "rtl/pkg/quenda_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/regfile_128x64.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sram_256x32.sv",
    "rtl/tile/lane_input.sv",
    "rtl/tile/marker_search.sv",
    "rtl/tile/lane_lock.sv",
    "rtl/tile/bit_align.sv",
    "rtl/tile/deskew_lane.sv",
    "rtl/tile/capture_bank.sv",
    "rtl/tile/drain_engine.sv",
    "rtl/tile/tile_bist.sv",
    "rtl/tile/tile_regs.sv",
    "rtl/tile/pcs_tile.sv",
    "rtl/top/reset_sync.sv",
    "rtl/top/south_io.sv",
    "rtl/top/north_io.sv",
    "rtl/top/config_decoder.sv",
    "rtl/top/bist_control.sv",
    "rtl/top/deskew_control.sv",
    "rtl/top/lane_reorder.sv",
    "rtl/top/fec_deinterleave.sv",
    "rtl/top/block_framer.sv",
    "rtl/top/marker_remove.sv",
    "rtl/top/descrambler.sv",
    "rtl/top/bank_scheduler.sv",
    "rtl/top/block_bus.sv",
    "rtl/top/quenda_pcs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "quenda_tb",
    "files": [
      "tb/bench_report_pkg.sv",
      "tb/block_codec_pkg.sv",
      "tb/line_generator_pkg.sv",
      "tb/capture_scoreboard_pkg.sv",
      "tb/capture_writer_pkg.sv",
      "tb/quenda_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_lanes.hex",
      "tests/cases/model_blocks.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=skew",
      "+test=lockloss",
      "+test=credits",
      "+test=config",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_tile_7.u_capture_bank_1.u_ram_tag +sram_fault_zero=u_tile_0 +sram_fault_zero_bit=23 +sram_fault_word=u_tile_5 +sram_fault_word_address=37",
      "+test=resets",
      "+test=flush",
      "+test=overflow",
      "+test=model_vectors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/quenda_model.py",
  "macros": [
    "pcs_tile",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/quenda_pcs.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
