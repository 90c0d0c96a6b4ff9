========================
Trial routing of the top
========================

The top's first detailed route in the flow stopped, because the router found no access point on
11,649 tile pins. Three floorplan faults were found: tile x positions off the 0.432 um grid,
north-row y positions off the 2.16 um row pair, and top pins under the M7 strap pairs. The tile
abstract also let its closed layers run 23 nm past the tile's edge over its pins, which gave
35,884 shorts. With the floorplan fixes (now in ``flow/top_floorplan.tcl``) and the abstract cut
back to the outline (``flow/tile_final_views.tcl``), a copy of the flow routed the top with no
router marker and no overflow beyond capacity (1.5% of the die above 100% near the south tiles'
spine edge).

Timing of that trial, extracted at SS, misses the period::

  credit_data[317] -> u_north_io.credit_word_in[317]   -93.0 ps
  u_block_bus.trunk_fields[540] -> u_tile_5 bus pins     -11 ps

=================== ==========
figure              value
=================== ==========
setup WNS (ps)      -93.0
setup TNS (ps)      -38,904
hold WNS (ps)       +1.1
router markers      0
slew violations     12 (worst 498 ps against 320 ps)
=================== ==========

The north ports give the block 35% of the period after a 65% input delay counted from the mean
clock arrival, and the top's tree has a mean insertion delay of about 594 ps at SS. With 5%
derates on both the launch and the capture side, the input register has no window left. The
stock tree builder was used in place of the planned H-tree, and the top's latency moved from 508
to 648 ps between runs. The next run needs a shorter, hand-placed trunk to the north band and
registers that take the clock early there. Repair at global route was switched off because it
added 76,499 buffers over the tiles for slew and made setup worse, which is why 12 slew
violations remain. No sign-off run has been made at the top.
