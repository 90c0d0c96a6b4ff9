==================
Routing of the top
==================

With the floorplan fixes of the trial (see :doc:`route_top_trial`) and the routed tile's abstract,
the top routed in the flow at commit 1461045: clock tree in 118 s, routing in 454 s, no router
marker. Timing extracted by the router at SS:

=================== ==========
figure              value
=================== ==========
setup WNS (ps)      -79.0
setup TNS (ps)      -17,309
hold WNS (ps)       -10.9
router markers      0
area (um2)          173,794 (67%, tiles included)
=================== ==========

The worst setup paths run from the ``credit_data`` ports into ``u_north_io.credit_word_in``. The
capture clock reaches the north band at about 504 ps against 596 ps at the launch side's mean
arrival, which sets the 65% input delay, so the register loses about 90 ps of its 35% share. The
mean register insertion delay of the top is 541 ps at SS, and the tile clock pins arrive at 374
to 432 ps. The remedy is in the clock structure: the plan's H-tree with a short trunk to the
north band, so that the band's registers sit near the mean arrival, in place of the stock tree
builder. That run has not been made. Sign-off has not been run on this layout.

.. image:: ../doc/pictures/quenda_pcs_route.png

The routed top.
