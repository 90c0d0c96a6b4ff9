==============================
First placement of both levels
==============================

Commit 67a4842. Floorplan, power grid, scan-flop swap and timing-driven placement at both levels.

The tile is 170.2 x 110.2 um. Its ten macros stand along the north edge with their pin edges
facing the logic, and all 2,134 signal pins are on the south (spine) edge. Placed at 63%
utilization, it meets the period with 43.2 ps to spare. Its worst path is the marker-period
multiply in ``lane_lock`` (``marker_period_q[5]`` to ``period_words_q[18]``).

The top is 718.8 x 360.7 um with a 124 um spine. It missed by 105.7 ps (TNS -11,008 ps)::

  Startpoint: u_reset_sync.north_rst_n
  Endpoint: u_north_io.status_data[452]
  ... 18 buffer stages to 570 ps, AND2x4, BUFx12 with fanout 57, arrival 745 ps

One reset register fed about 3,400 north-band flops along 700 um, and the configuration
decoder's response reached all eight status ports from the spine centre in one cycle. Two flow
settings were tried on it first (a fanout limit made it -150 ps) before the cause was taken to
the RTL, since no placement can shorten a 700 um net inside one period. The fix is recorded in
:doc:`place_north_reset`.

Not checked at this stage: clock tree, hold with propagated clocks, routing.
