===================================
Top grid, clock tree and credit ECO
===================================

These runs rebuilt the top from its power grid on, with the fixes that :doc:`top_checks_second`
described for the IR drop and the V6 spacing, and then took on the credit inputs' timing window.
The tile was not changed. Every top stage ran at PNR_THREADS=8.

Power grid
==========

The M8 and M9 mesh went from 1.6 um pairs every 27.5 um to straps every 4.8 um, bumps moved to
a 50 um grid centred on the die, and every strap under a bump's 16 um pad is fed at three points
(495 per net, written by the grid stage into signoff/quenda_pcs.toml). The stacked vias from the
M2 rails to the M7 straps got a cut pitch of 0.08 um, so that the V6 cuts stand 48 nm apart
against the 45 nm rule.

The first mesh, 1.6 um straps at 0.8 um spacing, left 447 router markers, all VDD to VSS
spacing on M8 and M9, since the technology asks 1.0 um beside a wide strap on a parallel run.
A mesh of 1.6 um at 1.04 um on a 5.28 um pitch routed clean, and so does the one kept, 1.4 um at
1.0 um on 4.8 um (29% of each layer for each net).

Clock tree
==========

Each grid gave a different placement. A placement run with the first mesh and one with the
kept mesh, from the same floorplan, had 140,889 and 140,388 cells, and 125,644 cells stood in
different places. The timing-driven tree then moved as a whole:

=================================== ====== ============ ================
grid and tree                       levels latency (SS) mean insertion
                                           (ps)         (SS, ps)
=================================== ====== ============ ================
1.6 at 0.8, timing-driven           16     271 - 461    425.1
1.6 at 1.04, timing-driven          25     433 - 633    582.3
1.4 at 1.0, timing-driven           22     399 - 596    548.4
same placement, -may_skew 0         22     399 - 596    548.4
same placement, -max_skew 60        26     444 - 637    582.1
same, port paths false in the tree  22     387 - 583    541.3
same placement, without timing      18     335 - 499    469.5
=================================== ====== ============ ================

Grouped by unit, every group of registers moved by the same 130 ps between the first and the
third tree (the south lane registers from 457 to 594 ps mean, the north port registers from
456 to 587), so no group of sinks pulled the tree late. Limits on skew on purpose and the
port paths had no effect. The tree built without timing is kept (tools/route_hooks.tcl). An
earlier flow had failed routing with such a tree (:doc:`top_clock_tree`), and this one routed
with no router marker.

Credit inputs
=============

On the layout of commit 4812a34 the worst credit end (credit_data[152]) had six buffers
between port and register, four of them hold cells added at the tree stage. Timed with the
router's extraction, they took 66 ps at FF (hold met by 6.4 ps) and 154 ps at SS (setup
missed by 21.7 ps). The window is set by how much those cells slow down from FF to SS, and
SLVT slows down least: the same six cells as SLVT took 56 and 104 ps, setup +15.8 and hold
-3.6 ps, some 27 ps of window more. The flavours share one layout apart from the implant
layers, so the swap changes no wire.

The ECO stage (flow/top_eco.tcl) therefore makes every buffer and register between a credit
port and its register SLVT, makes the drivers of nets over the slew limit SLVT, gives new
buffers in that session SLVT only, and moves the credit ports' input delays by what sign-off's
extraction differed from the router's on the earlier layout (10 ps less hold, 5 ps more setup),
so that the routed repair balances the two as sign-off will read them.

Results
=======

Timed with the router's extraction and the committed constraints, after the ECO:

========================== =============== ============ ============== ===========
layout (commit)            setup WNS (ps)  setup ends   hold WNS (ps)  hold ends
========================== =============== ============ ============== ===========
sparse grid (4812a34)      -21.7           320          +0.8           0
timing-driven (570a687)    -8.3            320          -1.1           3
without timing (c31b0aa)   -5.0            222          +2.4           0
========================== =============== ============ ============== ===========

Flat timing (scripts/flat_timing.sh, both netlists with their SPEF, every mode)::

  570a687  func SS setup  -5.2 ps  TNS -589.6 ps  386 ends   func FF hold  -2.4 ps  11 ends
  c31b0aa  func SS setup  -4.7 ps  TNS -470.3 ps  214 ends   func FF hold  +2.4 ps

Every remaining setup miss is a credit input. The ECO's hold repair stops where setup would
fail, so the router reads hold at +2.4 ps. The ECO session expected sign-off to read some 10 ps
less, which did not hold on this layout (below).

Sign-off
========

A clean clone's test command at commit 8898184 (empty HOME, .ci/run) took 3,336 s and ended
with 21 passed, 1 open (flat timing, listed) and 0 failed; its tile sign-off said SIGNOFF PASS.

The layout of commit 8898184 was built stage by stage from the placed database of the
570a687 build (the same placement), and a clean clone's test command later built the same final
DEF (SHA-256 e5beaa11). Sign-off ran on it in parts (``--only``, four to six cores each)::

  OPEN  slack        52 of 54 items passed, 5252 s
        fail setup/func/SS: -0.01297 ns (at least 0), credit_valid[2] to
             u_north_io.credit_valid_in[2]$_DFF_P_/D; 5 of 74254 endpoints miss, by 0.0242 ns in all
  figures: period_ns=0.6779 setup_slack_ns=-0.01297 hold_slack_ns=0.001324
  OPEN  electrical   10 of 19 items passed, 5248 s
        fail slew/func/SS: 3 pins over; worst load_slew270516/A 0.3593 ns (at most 0.32)
  PASS  power        3 of 3 items passed, 1300 s
        note: each pcs_tile counts with the 115.2 mW of its own run
  OPEN  ir           0 of 2 items passed, 2779 s
        fail drop/VDD: 3.1889 % (at most 1.4), 22.3 mV at max_length280873 (439.776, 5.67)
        fail drop/VSS: 3.273 % (at most 1.4), 22.9 mV at hold289962 (438.831, 5.4)
        note: static, with ideal supplies: VDD at the 495 points of power.sources
  figures: power_mw=1113.2
  PASS  lvs          7 of 7 items passed, 876 s

The four credit_valid ends run through an AND gate that placement put away from the input
buffer (67 ps with the wire at SS), and the fifth end, credit_data[308], misses by 0.3 ps.
Hold, which missed on 418 credit ends at 4812a34, is met at every corner. The ECO's
input-delay offsets came from the 4812a34 layout, and on this one sign-off read setup 3 ps
worse and hold 1 ps worse than the router, so the repair spent more of the window on hold
than was needed.

The IR drop fell from 10.3% on the sparse grid to 3.19%. From the VDD voltage file, 6.1% of
the cells' supply pins drop more than 1.4%, 0.4% more than 2%, and the tile rows 1.1 to 1.2% on
average, the tile's own M1 to M6 grid included. The worst points lie at the south edge, 25 um
from the first bump row, where the tiles draw some 6 W/mm2. Bumps nearer the south edge, and
a tile grid with more M5 and M6, are the next steps; neither was run.

The tile's whole sign-off run was repeated on the same commit (SIGNOFF PASS, 27 checks), since
the top's power check counts each tile with its own run's power. Two earlier IR runs, on the 570a687
and c31b0aa layouts, had no tile run under build/signoff and counted the tiles at 0 mW (193 mW
in all). The first read a drop of 1.73%, which is not a figure of this design, and the second
was stopped.

DRC ran on the layout of 570a687, whose grid and placement are those of 8898184 (its clock
tree and signal routing differ)::

  FAIL  drc          3 of 4 items passed, 5727 s
        fail pending/*: nothing fails under the pending row quenda_pcs:drc: remove the row
        note: the deck ran on 533 of the die's 2664 windows; --seed draws others
        note: 896864 markers lie in 14 rules that stock blocks break too, and are not judged

so the V6 spacing markers are gone from the sampled windows, and the row was removed. The early
checks of the placed top pass (5 of 5, 383 s).

Not run
=======

DRC was not run on the layout of 8898184 itself, and the routing check, the RTL check, the
mutants, and the clocks, constraint and exception checks of the routed top were not run. The
c31b0aa and 8898184 layouts were built in copies of the project (the same files, compared one
by one, with the tile's build copied). The page's picture of the top, doc/pictures/quenda_pcs_route.png,
is flow/picture.tcl's picture of the 8898184 DEF, scaled to 900 pixels wide by ImageMagick.
