==================
Routing of the top
==================

The top is routed in the flow (``make all``) with no router marker at commit 4bd78d7, with the
tile's routed views, the SLVT timing-driven tree of :doc:`top_clock_tree`, hold repair in func
and then on the test pins' paths in shift, and the constraint fixes for scan paths and the
asynchronous inputs. Clock tree 99 s, routing 445 s, ECO stage 72 s, GDS merge 178 s at 8
threads. Figures at SS with the router's own extraction, which sign-off's reads about 1.5% of
clock delay slower (:doc:`extraction_views`):

=================== ============= ===============
figure              routed        after the ECO
=================== ============= ===============
setup WNS (ps)      -40.2         -43.9
setup TNS (ps)      -8,414        -13,612
hold WNS (ps)       -15.2         -1.0
router markers      0             0
cells               138,418       139,251
area (um2)          173,360 (67%, tiles included)
=================== ============= ===============

Flat timing of the chip on the ECO stage's netlists and SPEFs (``make check-flat-timing``,
six sessions of about 22 s)::

  func   SS     setup           -40.4       -11763.4        550
  func   FF     hold             -4.1          -89.8         55
  shift  SS     setup          1728.1            0.0          0
  hold inside one tile: +23.2 ps at SS and +8.0 ps at FF, against +7.5 ps at the tile's sign-off

The worst setup paths run from ``u_marker_remove.out_index`` into ``u_descrambler.blk_lane``
(four endpoints, -34 to -40 ps) and from the credit inputs into
``u_north_io.credit_word_in``. A credit input has 65% of the period outside, and the derates
take about a tenth of the 460 ps mean insertion delay on each side, so setup and hold leave its
wire and buffers a window of some tens of ps. The hold repair pads these paths at FF and the
padding is then too slow at SS, which is where the ECO stage traded hold (-15.2 to -1.0 ps)
for setup TNS. The ECO stage's repair at the top is not a fix for misses of this size: on an
earlier layout with 1,051 failing ends it inserted 11,430 buffers with every placed cell locked
and made setup worse (-100 to -404 ps).

The ECO stage then took the router's own routed repair (a hook in tools/route_hooks.tcl), which
times the extracted wires, routes and extracts incrementally and takes back a round that
loses. In the test command's build of commit 4812a34 (a clean clone, the same layout to the
ECO stage) it gave, in six rounds and 272 s:

=================== ============= ===============
figure              routed        after the ECO
=================== ============= ===============
setup WNS (ps)      -40.2         -21.7
setup TNS (ps)      -8,414        -2,818
hold WNS (ps)       -15.2         +0.8
router markers      0             0
cells               138,418       139,324
=================== ============= ===============

and flat timing (same build)::

  func   SS     setup           -17.1        -1514.5        282
  func   FF     hold             -2.2         -120.9        191
  hold inside one tile: +23.2 ps at SS and +8.0 ps at FF

Routing is sensitive to the number of repair buffers. The spine's south edge between tile
columns 1 and 2, where the block bus meets about 1,900 tile pins on each 170 um edge, carries
most of the overfull global-route edges (12,776 in this run's congestion map). Three runs
failed there: the tree built without timing (9,276 hold buffers, 1,420 router markers), a run
whose shift-mode hold repair also ran the electrical repair at the top (81,265 buffers,
GRT-0232 on congestion), and one with 530 router markers after the hold repair of 10,361 port
registers (south lanes and credit inputs), stopped by hand. The review table's R9 and R11 ask
for this cut.

===================================== ======== ======== =========== =======================
run (commit)                          setup    hold     markers     note
===================================== ======== ======== =========== =======================
first route (1461045)                 -79.0    -10.9    0           global-route estimates
LVT tree, SPEF views (b480868)        -100.3   +3.5     0           ECO made it -403.9
SLVT timing-driven (0efc595)          -68.0    -12.7    2           first SPEF-timed route
without timing (6f226d7)              -230     -        1,420       stopped
electrical repair at the top          -        -        -           GRT-0232
ECO by OpenROAD's repair (4bd78d7)    -43.9    -1.0     0           after the ECO stage
ECO by the routed repair (4812a34)    -21.7    +0.8     0           flat -17.1 and -2.2
===================================== ======== ======== =========== =======================

.. image:: ../doc/pictures/quenda_pcs_route.png

The routed top.

.. image:: ../doc/pictures/quenda_pcs_congestion.png

Global-route edges over capacity, concentrated in the spine between columns 1 and 2.
