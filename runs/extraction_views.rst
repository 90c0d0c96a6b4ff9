===================================
Extraction that never reached timing
===================================

The router's ``extract_parasitics`` leaves timing on its estimates until a SPEF is written and
read back, and its log says so (LPN-0014). Every routed report before commit b480868, and the
tile's three timing views, were therefore timed without the routed wires: the views carried no
wire delay inside the tile at all. The top's earlier routed figures (setup -79.0 ps, hold
-10.9 ps in :doc:`route_top`) are global-route estimates, not extracted ones, and its worst path
then (``bist_done_seen[6]`` to ``bist_fail_summary``) was +243 ps in flat timing.

Every extraction now goes through ``flow/extract.tcl``, which writes the SPEF and reads it for
each corner of the session. The ECO stage reads the routing stage's SPEF instead of extracting
again, since extraction drops the router's patches, and its database is the one that the GDS,
the views and sign-off read.

With wires in the tile's views, the tile's clock pin carries its true insertion delay and its
outputs their true delays. The top's clock tree then placed the tile pins 175 ps ahead of its
registers (the tile's mean insertion delay at SS), and the top's setup after its clock tree
went from -11.2 to -102.9 ps until the constraint and clock tree fixes of :doc:`top_clock_tree`.

The router's extraction and sign-off's differ by about 1.5% of clock delay (7.9% more
capacitance, 1.6% less resistance on the tile), which leaves flat timing on the router's SPEF
2.5 to 4 ps optimistic on hold at FF. With sign-off's SPEF the flat figures came within 0.1 ps
of sign-off's.
