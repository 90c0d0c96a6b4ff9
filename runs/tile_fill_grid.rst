=================================
Fill and power grid of the tile
=================================

The first whole sign-off run of the routed tile failed LVS and IR drop::

  FAIL  lvs          6 of 7 items passed, 96 s
        fail wells: 468 n-wells reach no tap (fill every row): 144.855,93.69 um, ...
  FAIL  ir           0 of 2 items passed, 745 s
        fail drop/VDD: 1.1533 % (at most 0.6), 8.07 mV at u_deskew_lane_0.u_regfile_high.u_macro

The wells lay in the 5 um strips beside each memory's pin edge that the floorplan keeps at 50%
density for hold cells. Fill skips a partial blockage, so the strips kept their cells but no
filler, and their n-wells reached no tap. The routing stage now removes the blockages before
fill.

The drop had two causes. The memories draw most of the tile's power (57 of 86 mW in sign-off's
power run, 8 mW in each register file), through M4 pin bars that met an M5 strap only every
5.4 um. And the core's M5 straps stopped at the memory grid's 2 um halo, 0.06 um short of the
last rail below each memory, which then had no via at all (the 4.8 mV spot at 116.7, 66.2 um).
The memories now get their own M5 straps at 0.54 um, the core's M5 straps are twice as dense
(2.7 um), the M6 straps twice as wide (0.576 um), and the memory grid's halo is 1.5 um, under
the rows' 2 um.

=================== ================ =======================
figure              before           after (commit 4843ab6)
=================== ================ =======================
n-wells without tap 468              0 (LVS passes)
VDD drop            1.15% (8.07 mV)  0.32% (2.27 mV)
VSS drop            1.10% (7.67 mV)  passes
router markers      5                5 (sign-off routing passes)
=================== ================ =======================

The limit is the specification's 0.6% for the tile's share. The drop is static, with the
tile's 63 M6 pin shapes of each net as ideal supplies, as sign-off computes it.
