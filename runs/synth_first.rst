==============================
First synthesis of both levels
==============================

Both levels were synthesized at full size from the complete RTL at commit 67a4842, with the
three Vt flavours mixed at the slow corner and every register kept.

=========== ========= ========== ============ =============================
level       cells     registers  area (um2)   plan's estimate
=========== ========= ========== ============ =============================
pcs_tile    20,870    7,257      10,646       36,000
quenda_pcs  85,795    30,272     14,128       36,000 (own logic)
=========== ========= ========== ============ =============================

The sizing parameter ``OFFSETS_PER_CYCLE`` was at 80, its largest value, which is also the one
nearest the tile's estimate, so it stays at 80. The tile is 42% below the estimate and the top is
2.4 times it. Neither was padded or cut. The top's registers sit mostly in the block bus (about
6,900), the north band (6,100), the lane reorder (3,600), the framer (3,200) and the scheduler
(3,100), which are all pipeline stages that the 677.9 ps period needs. The specification now
records these counts as the corrected size of each level. The whole design is about 253,000
cells at synthesis against the plan's 325,000 as placed.

SLVT was 3.8% of the tile's cells and 4.5% of the top's, against the limit of 28%
(``scripts/check_slvt.py``).
