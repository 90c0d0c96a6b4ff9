======================
Sign-off of the tile
======================

The whole sign-off run of the tile (``signoff run signoff/pcs_tile.toml -j 6 --record``, 31
minutes) passed every check in all three modes on the layout of commit 98a4cb6, after the
fixes of :doc:`tile_fill_grid`, the SPEF-based views of :doc:`extraction_views`, the SLVT clock
tree and the hold repair in shift mode. Its figures are in runs/signoff.csv. From the run::

  PASS  electrical   19 of 19 items passed, 500 s
  PASS  slack        54 of 54 items passed, 500 s
  PASS  gatesim      24 of 24 items passed, 917 s
  PASS  ir           2 of 2 items passed, 1038 s
  PASS  mutants      2 of 2 items passed, 1067 s
  PASS  clocks       15 of 15 items passed, 1854 s
  figures: ... cell_area_um2=4596 wire_length_um=3.4178e+05 power_mw=115.19 period_ns=0.6779
    setup_slack_ns=0.029287 hold_slack_ns=0.007501 timed_endpoints=55209 ...
  SIGNOFF PASS pcs_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Three earlier whole runs failed, each on something the partial runs had not reached:

==================================  ==========================================================
failure                             fix
==================================  ==========================================================
unread ``reg_wdata``                listed: every tile register is read-only
LVS wells, IR drop 1.15%            fill after the hold-cell blockages go, a stronger grid
                                    (:doc:`tile_fill_grid`)
gate simulation, all 24 runs        the bench's clock and reset start defined and the design's
                                    assertions wait for the first reset release; the memory
                                    models match a fault path level by level
slew at 147 scan enable pins        slew and load repair after the shift-mode hold repair
==================================  ==========================================================

Not judged by this run: antenna rules (ASAP7 has none), and the DRC deck ran on 44 of the
tile's 216 windows (its own sampling; --seed draws others). The tile's hold inside the chip
is checked again by flat timing (:doc:`route_top`).
