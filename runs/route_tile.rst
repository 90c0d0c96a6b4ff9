===================
Routing of the tile
===================

The first detailed route of the tile left 1,008 router markers. Extraction refused the layout
because of the shorts, so its timing (+14.1 ps setup, +11.2 ps hold) rested on global-route
estimates. Two causes accounted for nearly all markers:

* the mirrored regfiles of lane 1 had their pin edge off the M3 track grid (about 850 markers),
* the pins were placed before the power grid, and about 100 sat on the M5 straps.

The regfiles now move one site (0.054 um) east, and the pins are placed after ``pdngen``. A
trial that also widened the gap beside the tag memories by four sites overflowed 11% of the
tile at global route, so that change was not kept. At commit b172818 the router leaves 5 markers
(memory obstructions 0.01 to 0.02 um apart), and sign-off's own routing check passes::

  PASS  routing      6 of 6 items passed, 142 s
  PASS  slack        54 of 54 items passed, 217 s
  figures: wire_length_um=3.071e+05 period_ns=0.6779 setup_slack_ns=0.014873 hold_slack_ns=0.002956

=================== ============ ============
figure              first route  after fix
=================== ============ ============
router markers      1,008        5
sign-off routing    not run      pass
setup (ps)          +14.1 (est.) +14.9
hold (ps)           +11.2 (est.) +3.0
=================== ============ ============

The clock tree puts the mean register insertion delay at 205 ps (SS), 147 ps (TT) and 116 ps
(FF). The memory clock pins hang on a small tree of their own, about 50 ps ahead of the
registers, which leaves them no hold cells. Hanging them on the leaf nets of their input
registers, as planned, clocked them 70 to 93 ps late (-88 ps hold), and feeding them one level
higher needed about 4,600 hold buffers. About 4,250 hold buffers remain at the tile's input-port
registers, whose minimum input delay is 0. The 3 ps of hold slack is below the 4 to 6 ps by which
flat timing has read hold inside a block worse than the block alone, so flat timing must confirm
it. Paths through the memories are estimates, since their timing views are typical only. Not
run on this layout: DRC and LVS decks, antenna (ASAP7 has no rules), power and IR drop.

.. image:: ../doc/pictures/pcs_tile_route.png

The routed tile: memories along the north edge, every pin on the south (spine) edge.

.. image:: ../doc/pictures/pcs_tile_congestion.png

Global-route edges above capacity (yellow) stand only in the channels beside the capture banks.
